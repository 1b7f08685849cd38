#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = "build/flow/results/ihp-sg13g2/geneseo_trk/base/3_place.odb"

# The placed database lacks the clock tree and hold buffers that the core is
# sized for, which leaves it 1 to 2 points below the final figure.
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
KEEPOUT_FRACTION = 0.2
TOP_LAYER = "TopMetal2"
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.02
HOLD_BUFFER_LIMIT = 8.0
PLAN_HALO = 20.0
# a macro farther than this across open core shares no channel with another
CHANNEL_DEPTH = 200.0
# core edges snap to the row and site grid
ROW_SLACK = 4.0

PORT_SIDES = {
    "west": ["smp_clk", "smp_data[*]"],
    "east": ["scan_out[*]"],
    "north": ["tck", "tms", "tdi", "tdo", "rst_n", "epoch"],
    "south": ["core_clk", "scan_en", "test_mode"],
}
SUPPLY_PAIRS = {"west": 2, "east": 2, "north": 1, "south": 1}
SUPPLY_MASTERS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
TAP_KEPT = ["u_core?u_tap_ctrl?state*", "u_core?u_tap_ctrl?ir*", "u_core?u_tap_ctrl?tdo*"]
RETIME = "scan_retime_*"
# heads of these clocks take their scan input pin, a rising head of any other clock a retiming flop
PIN_HEAD_CLOCKS = {"smp_clk"}

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


# facts from a placed or routed database, run inside openroad -python

def dump_database(path, flow_dir):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    def plain(name):
        return name.replace("\\", "")

    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    keepout = keepout_box(core)

    pins_of = {}

    def master_pins(master):
        if master.getName() not in pins_of:
            pins_of[master.getName()] = {mterm.getName() for mterm in master.getMTerms()}
        return pins_of[master.getName()]

    def signal_inputs(inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None]

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    def core_net(port):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return None
        net = bterm.getNet()
        for iterm in net.getITerms():
            pad = iterm.getInst()
            if not pad.isPad():
                continue
            for other in pad.getITerms():
                other_net = other.getNet()
                if (other.getMTerm().getName() != iterm.getMTerm().getName()
                        and other_net is not None and other_net.getSigType() == "SIGNAL"):
                    return other_net
        return net

    def clock_source(net):
        inverted = False
        for _ in range(1000):
            if net.getBTerms():
                return net.getBTerms()[0].getName(), inverted
            source = driver(net)
            if source is None:
                return plain(net.getName()), inverted
            inst = source.getInst()
            if inst.isPad():
                pad_net = signal_inputs(inst)[0].getNet()
                return pad_net.getBTerms()[0].getName(), inverted
            if INVERTER.match(inst.getMaster().getName()):
                inverted = not inverted
            clock_pin = inst.findITerm("CLK")
            if clock_pin is None:
                inputs = signal_inputs(inst)
                if len(inputs) != 1:
                    return plain(inst.getName()), inverted
                clock_pin = inputs[0]
            net = clock_pin.getNet()
        return plain(net.getName()), inverted

    # macros, pads and anything in the keep-out, with the area of the rest
    instances = []
    flops = []
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        rect = box(inst.getBBox())
        if counts_as_cell(master.getType(), master.getName()):
            cell_area += area(rect)
            # the resizer names the buffers of its hold repair hold<N>
            if re.fullmatch(r"hold\d+", inst.getName()):
                hold_area += area(rect)
                hold_count += 1
        pins = master_pins(master)
        if not master.isBlock() and {"CLK", "D", "Q"} <= pins:
            flops.append(inst)
        if not (master.isBlock() or master.isPad() or overlap(rect, keepout) > 0):
            continue
        entry = {
            "name": plain(inst.getName()),
            "master": master.getName(),
            "type": master.getType(),
            "box": rect,
            "orient": inst.getOrient(),
        }
        if master.isBlock():
            pin_boxes = [iterm.getBBox() for iterm in inst.getITerms()
                         if iterm.getMTerm().getSigType() == "SIGNAL"]
            if pin_boxes:
                x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pin_boxes) / len(pin_boxes)
                y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pin_boxes) / len(pin_boxes)
                entry["pin_side"] = side_of_point(rect, [um(x), um(y)], inside=True)
            halo = inst.getHalo()
            if halo is not None:
                entry["halo"] = [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())]
        instances.append(entry)

    # pins
    ports = []
    for bterm in block.getBTerms():
        boxes = [box(item) for bpin in bterm.getBPins() for item in bpin.getBoxes()]
        ports.append({"name": bterm.getName(), "boxes": boxes,
                      "signal": bterm.getSigType() not in ("POWER", "GROUND")})

    # wires and straps inside the keep-out
    keepout_shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                shape = [um(sbox.xMin()), um(sbox.yMin()), um(sbox.xMax()), um(sbox.yMax())]
                if overlap(shape, keepout) > 0:
                    layer = sbox.getTechLayer().getName() if sbox.getTechLayer() else "via"
                    keepout_shapes.append({"net": net.getName(), "layer": layer, "box": shape,
                                           "kind": "strap"})
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                point = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                last = point or (x, y)
                point = (x, y)
                shape = [um(min(x, last[0])), um(min(y, last[1])),
                         um(max(x, last[0])), um(max(y, last[1]))]
                if overlap(shape, keepout, touching=True) > 0:
                    keepout_shapes.append({"net": plain(net.getName()), "layer": layer,
                                           "box": shape, "kind": "wire"})
                    break

    # regions
    regions = []
    for region in block.getRegions():
        regions.append({"name": region.getName(),
                        "boxes": [box(item) for item in region.getBoundaries()]})

    # chains, traced from each scan input through scan pins and lockup latches
    def scan_loads(net):
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if BUFFER.match(inst.getMaster().getName()):
                    if output_net(inst) is not None:
                        nets.append(output_net(inst))
                elif pin == "SCD":
                    found.append(("flop", inst))
                elif pin == "D" and "GATE_N" in master_pins(inst.getMaster()):
                    found.append(("latch", inst))
        return found

    def feeds(net, target):
        nets = [net]
        while nets:
            current = nets.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getName() == target.getName():
                    return True
                if BUFFER.match(inst.getMaster().getName()) and output_net(inst) is not None:
                    nets.append(output_net(inst))
        return False

    chains = []
    chained = set()
    for index in range(CHAIN_COUNT):
        chain = {"index": index, "scan_in": f"smp_data[{index}]", "elements": [],
                 "problems": [], "scan_out": None}
        chains.append(chain)
        net = core_net(f"smp_data[{index}]")
        out_net = core_net(f"scan_out[{index}]")
        if net is None or out_net is None:
            chain["problems"].append("its scan input or output port is missing")
            continue
        # the scan_out gate, behind buffers and inverters
        out_driver = driver(out_net)
        while out_driver is not None and len(signal_inputs(out_driver.getInst())) == 1:
            out_driver = driver(signal_inputs(out_driver.getInst())[0].getNet())
        out_gate = out_driver.getInst() if out_driver is not None else None
        while True:
            loads = scan_loads(net)
            if not loads:
                break
            if len(loads) > 1:
                names = ", ".join(plain(inst.getName()) for _, inst in loads)
                chain["problems"].append(f"forks after {len(chain['elements'])} cells into {names}")
                break
            kind, inst = loads[0]
            if inst.getName() in chained:
                chain["problems"].append(f"loops back to {plain(inst.getName())}")
                break
            chained.add(inst.getName())
            if kind == "flop" and fnmatch.fnmatchcase(plain(inst.getName()), RETIME):
                kind = "retime"
            pin = "GATE_N" if kind == "latch" else "CLK"
            clock, inverted = clock_source(inst.findITerm(pin).getNet())
            chain["elements"].append({"name": plain(inst.getName()), "kind": kind,
                                      "clock": clock, "edge": "fall" if inverted else "rise"})
            net = inst.findITerm("Q").getNet()
            if net is None:
                chain["problems"].append(f"{plain(inst.getName())} has no Q net")
                break
        if out_gate is not None and feeds(net, out_gate):
            chain["scan_out"] = f"scan_out[{index}]"

    unchained = [plain(inst.getName()) for inst in flops if inst.getName() not in chained]

    return {
        "database": os.path.abspath(path),
        "die": die,
        "core": core,
        "cell_area": cell_area,
        "hold_buffer_area": hold_area,
        "hold_buffers": hold_count,
        "instances": instances,
        "ports": ports,
        "keepout_shapes": keepout_shapes,
        "regions": regions,
        "chains": chains,
        "flop_count": len(flops),
        "unchained_flops": unchained,
        "settings": read_settings(flow_dir),
    }


# flow settings

def read_make_variables(path):
    variables = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$\((\w+)\)",
                       lambda ref: variables.get(ref.group(1), os.environ.get(ref.group(1), "")),
                       value).strip()
        if operator == "+=":
            variables[name] = (variables.get(name, "") + " " + value).strip()
        elif operator == "?=":
            variables.setdefault(name, value)
        else:
            variables[name] = value
    return variables


def read_settings(flow_dir):
    settings = {"flow_dir": flow_dir, "macro_orientations": {}}
    config = os.path.join(flow_dir, "config.mk")
    if os.path.exists(config):
        variables = read_make_variables(config)
        for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_PLACE_HALO"):
            if name in variables:
                settings[name] = variables[name]
    # literal place_macro commands anywhere in flow/
    for root, _, files in os.walk(flow_dir):
        for file_name in files:
            if not file_name.endswith(".tcl"):
                continue
            with open(os.path.join(root, file_name)) as handle:
                text = handle.read().replace("\\\n", " ")
            for command in re.findall(r"^\s*place_macro\b.*$", text, re.M):
                name = re.search(r"-macro_name\s+(\{[^}]*\}|\S+)", command)
                orient = re.search(r"-orientation\s+(\S+)", command)
                if name and orient and "$" not in name.group(1):
                    macro = name.group(1).strip("{}").replace("\\", "")
                    settings["macro_orientations"][macro] = orient.group(1)
    return settings


# geometry

def overlap(first, second, touching=False):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    if touching:
        return 1 if width >= 0 and height >= 0 else 0
    return width * height if width > 0 and height > 0 else 0


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def keepout_box(core):
    side = (core[2] - core[0]) * KEEPOUT_FRACTION
    return [core[2] - side, core[3] - side, core[2], core[3]]


def side_of_point(rect, point, inside=False):
    if inside:
        # relative offset of the pins from the middle of the macro
        dx = (point[0] - (rect[0] + rect[2]) / 2) / max(rect[2] - rect[0], 1e-9)
        dy = (point[1] - (rect[1] + rect[3]) / 2) / max(rect[3] - rect[1], 1e-9)
        if abs(dx) > abs(dy):
            return "east" if dx > 0 else "west"
        return "north" if dy > 0 else "south"
    distances = {
        "west": point[0] - rect[0],
        "east": rect[2] - point[0],
        "south": point[1] - rect[1],
        "north": rect[3] - point[1],
    }
    return min(distances, key=distances.get)


def middle(rect):
    return [(rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2]


def grow(rect, halo):
    return [rect[0] - halo[0], rect[1] - halo[1], rect[2] + halo[2], rect[3] + halo[3]]


def text_box(rect):
    return "({:.1f} {:.1f}) to ({:.1f} {:.1f})".format(*rect)


# checks; each returns a line for a pass and a list of violations

def counts_as_cell(kind, master):
    return (kind.startswith("CORE") and kind != "CORE_SPACER"
            and not re.match(r"sg13g2_(fill|decap)_", master))


def check_utilization(facts):
    core = facts["core"]
    cells = facts["cell_area"]
    macros = sum(area(inst["box"]) for inst in macros_of(facts))
    percent = 100.0 * (cells + macros) / area(core)
    summary = (f"{percent:.2f}% ({cells / 1e6:.3f} mm2 cells, {macros / 1e6:.3f} mm2 macros, "
               f"core {area(core) / 1e6:.3f} mm2), target {UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")
    if abs(percent - UTILIZATION) > UTILIZATION_TOLERANCE:
        return summary, [f"utilization is {summary}"]
    return summary, []


def check_hold_buffers(facts):
    cells = facts["cell_area"]
    held = facts["hold_buffer_area"]
    percent = 100.0 * held / cells
    summary = (f"{facts['hold_buffers']} hold buffers of {held:.0f} um2, {percent:.2f}% of the cell area, "
               f"limit {HOLD_BUFFER_LIMIT}%")
    if percent >= HOLD_BUFFER_LIMIT:
        return summary, [f"hold buffers take {summary}"]
    return summary, []


def check_keepout(facts):
    core = facts["core"]
    violations = []
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width - height) > ROW_SLACK:
        violations.append(f"core is {width:.1f} x {height:.1f} um, not square")
    keepout = keepout_box(core)
    cells = {}
    for inst in facts["instances"]:
        if overlap(inst["box"], keepout) <= 0:
            continue
        if inst["type"] == "BLOCK":
            violations.append(f"macro {inst['name']} at {text_box(inst['box'])}")
        else:
            cells.setdefault(inst["master"], []).append(inst["name"])
    for master, names in sorted(cells.items()):
        violations.append(f"{len(names)} {master} cells: {', '.join(names[:4])}"
                          + (", ..." if len(names) > 4 else ""))
    for port in facts["ports"]:
        for rect in port["boxes"]:
            if overlap(rect, keepout) > 0:
                violations.append(f"pin {port['name']} at {text_box(rect)}")
    groups = {}
    for shape in facts["keepout_shapes"]:
        key = (shape["kind"], shape["net"], shape["layer"])
        rect = groups.get(key, [shape["box"], 0])[0]
        groups[key] = [[min(rect[0], shape["box"][0]), min(rect[1], shape["box"][1]),
                        max(rect[2], shape["box"][2]), max(rect[3], shape["box"][3])],
                       groups.get(key, [None, 0])[1] + 1]
    for (kind, net, layer), (rect, count) in sorted(groups.items()):
        violations.append(f"{kind} of {net} on {layer}: {count} shapes within {text_box(rect)}")
    return f"{text_box(keepout)} is empty", violations


def check_pin_sides(facts):
    die = facts["die"]
    violations = []
    expected = {}
    for side, patterns in PORT_SIDES.items():
        for pattern in patterns:
            expected[pattern] = side
    matched = set()
    for port in facts["ports"]:
        if not port["signal"]:
            continue
        patterns = [pattern for pattern in expected
                    if fnmatch.fnmatchcase(port["name"], pattern.replace("[*]", "[[]*[]]"))]
        if not patterns:
            violations.append(f"port {port['name']} has no side in the plan")
            continue
        matched.update(patterns)
        if not port["boxes"]:
            violations.append(f"port {port['name']} has no placed pin")
            continue
        side = side_of_point(die, middle(port["boxes"][0]))
        if side != expected[patterns[0]]:
            violations.append(f"port {port['name']} is on the {side} side, not {expected[patterns[0]]}")
    for pattern in expected:
        if pattern not in matched:
            violations.append(f"port {pattern} is missing")

    counts = {(master, side): 0 for master in SUPPLY_MASTERS for side in SUPPLY_PAIRS}
    for inst in facts["instances"]:
        if inst["master"] in SUPPLY_MASTERS:
            side = side_of_point(die, middle(inst["box"]))
            counts[(inst["master"], side)] += 1
    for (master, side), count in sorted(counts.items()):
        if count != SUPPLY_PAIRS[side]:
            violations.append(f"{count} {master} pads on the {side} side, not {SUPPLY_PAIRS[side]}")
    total = sum(counts.values())
    return f"signal ports on their sides, {total} core supply pads", violations


def macros_of(facts):
    return [inst for inst in facts["instances"] if inst["type"] == "BLOCK"]


def check_macro_orientation(facts):
    violations = []
    core = facts["core"]
    macros = macros_of(facts)
    intended = facts["settings"].get("macro_orientations", {})
    for macro in macros:
        if macro["name"] in intended and intended[macro["name"]] != macro["orient"]:
            violations.append(f"macro {macro['name']} is {macro['orient']}, flow/ places it "
                              f"{intended[macro['name']]}")
        side = macro.get("pin_side")
        if side is None:
            violations.append(f"macro {macro['name']} has no signal pins to orient")
            continue
        box = macro["box"]
        # what the pin edge looks at: the core edge, or the nearest macro in front
        if side in ("north", "south"):
            span = (box[0], box[2])
            edge = box[3] if side == "north" else box[1]
            room = core[3] - edge if side == "north" else edge - core[1]
        else:
            span = (box[1], box[3])
            edge = box[2] if side == "east" else box[0]
            room = core[2] - edge if side == "east" else edge - core[0]
        facing = None
        for other in macros:
            if other is macro:
                continue
            other_box = other["box"]
            if side in ("north", "south"):
                if min(span[1], other_box[2]) <= max(span[0], other_box[0]):
                    continue
                gap = other_box[1] - edge if side == "north" else edge - other_box[3]
            else:
                if min(span[1], other_box[3]) <= max(span[0], other_box[1]):
                    continue
                gap = other_box[0] - edge if side == "east" else edge - other_box[2]
            if 0 <= gap <= room:
                room = gap
                facing = other
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[side]
        if facing is None and room < PLAN_HALO:
            violations.append(f"macro {macro['name']} ({macro['orient']}) has its pins {room:.1f} um "
                              f"from the {side} core edge")
        elif facing is not None and room <= CHANNEL_DEPTH and facing.get("pin_side") != opposite:
            violations.append(f"macro {macro['name']} ({macro['orient']}) faces the back of "
                              f"{facing['name']} across {room:.1f} um")
    return f"{len(macros)} macros with pins on a channel", violations


def macro_halo(macro, settings):
    if "halo" in macro:
        return macro["halo"]
    values = [float(value) for value in settings.get("MACRO_PLACE_HALO", "").split()]
    if values:
        x, y = values[0], values[-1]
        return [x, y, x, y]
    return [PLAN_HALO] * 4


def check_macro_overlap(facts):
    violations = []
    keepout = keepout_box(facts["core"])
    macros = macros_of(facts)
    for index, macro in enumerate(macros):
        if overlap(macro["box"], keepout) > 0:
            violations.append(f"macro {macro['name']} at {text_box(macro['box'])} enters the keep-out")
        if not (facts["core"][0] <= macro["box"][0] and macro["box"][2] <= facts["core"][2]
                and facts["core"][1] <= macro["box"][1] and macro["box"][3] <= facts["core"][3]):
            violations.append(f"macro {macro['name']} at {text_box(macro['box'])} leaves the core")
        for other in macros[index + 1:]:
            if overlap(macro["box"], other["box"]) > 0:
                violations.append(f"macros {macro['name']} and {other['name']} overlap")
    return f"{len(macros)} macros apart and clear of the keep-out", violations


def check_regions(facts):
    violations = []
    regions = facts["regions"]
    for index, region in enumerate(regions):
        for other in regions[index + 1:]:
            for rect in region["boxes"]:
                for other_rect in other["boxes"]:
                    if overlap(rect, other_rect) > 0:
                        violations.append(f"regions {region['name']} and {other['name']} overlap at "
                                          f"{text_box(rect)} and {text_box(other_rect)}")
        for macro in macros_of(facts):
            halo = grow(macro["box"], macro_halo(macro, facts["settings"]))
            for rect in region["boxes"]:
                if overlap(rect, halo) > 0:
                    violations.append(f"region {region['name']} {text_box(rect)} enters the halo of "
                                      f"{macro['name']}")
    return f"{len(regions)} regions disjoint and clear of macro halos", violations


def check_routing_layers(facts):
    settings = facts["settings"]
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        return "", [f"MAX_ROUTING_LAYER is not set in {settings.get('flow_dir')}/config.mk"]
    if top != TOP_LAYER:
        return "", [f"MAX_ROUTING_LAYER is {top}, not {TOP_LAYER}"]
    return f"top routing layer {top}", []


def check_chains(facts):
    violations = []
    chains = facts["chains"]
    if len(chains) != CHAIN_COUNT:
        violations.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    lengths = []
    latches = 0
    retimes = 0
    for chain in chains:
        elements = chain["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]

        # a head retiming flop is a scan cell of its own and takes a shift cycle
        lengths.append(len(flops) + sum(element["kind"] == "retime" for element in elements))
        latches += sum(element["kind"] == "latch" for element in elements)
        name = f"chain {chain['index']}"
        for problem in chain.get("problems", []):
            violations.append(f"{name} {problem}")
        if chain.get("scan_out") != f"scan_out[{chain['index']}]":
            violations.append(f"{name} from {chain['scan_in']} does not reach scan_out[{chain['index']}]")

        # head retiming
        for position, element in enumerate(elements):
            if element["kind"] != "retime":
                continue
            retimes += 1
            following = elements[position + 1] if position + 1 < len(elements) else None
            if position != 0 or following is None or following["kind"] != "flop":
                after = f"{following['kind']} {following['name']}" if following else "nothing"
                violations.append(f"{name}: retiming flop {element['name']} stands at position {position} "
                                  f"ahead of {after}, not directly ahead of the first flop")
                continue
            if element["edge"] != "fall":
                violations.append(f"{name}: retiming flop {element['name']} takes the {element['edge']} "
                                  f"of {element['clock']}, not its falling edge")
            if element["clock"] != following["clock"] or following["edge"] != "rise":
                violations.append(f"{name}: retiming flop {element['name']} ({element['clock']}) is ahead of "
                                  f"{following['name']} ({following['clock']}, {following['edge']}), "
                                  f"not a rising flop of its own clock")
            elif following["clock"] in PIN_HEAD_CLOCKS:
                violations.append(f"{name}: retiming flop {element['name']} is ahead of a {following['clock']} "
                                  f"head, which takes its scan input from the pin")
        if flops and flops[0]["edge"] == "rise" and flops[0]["clock"] not in PIN_HEAD_CLOCKS \
                and elements[0]["kind"] != "retime":
            violations.append(f"{name}: head {flops[0]['name']} ({flops[0]['clock']}, rise) takes "
                              f"{chain['scan_in']} without a retiming flop")

        previous = None
        latch = None
        for element in elements:
            if element["kind"] == "latch":
                if previous is None or element["clock"] != previous["clock"]:
                    violations.append(f"{name}: lockup latch {element['name']} is not clocked by "
                                      f"the clock of the flop before it")
                latch = element
                continue
            if previous is not None and element["clock"] != previous["clock"] and latch is None:
                violations.append(f"{name}: {previous['name']} ({previous['clock']}) to "
                                  f"{element['name']} ({element['clock']}) without a lockup latch")
            previous = element
            latch = None
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_BALANCE:
            violations.append(f"chain lengths {min(lengths)} to {max(lengths)} scan cells differ by "
                              f"{100 * spread:.1f}%, more than {100 * CHAIN_BALANCE:.0f}%")
    elif not violations:
        violations.append("no scan flops on any chain")

    unchained = [name for name in facts.get("unchained_flops", [])
                 if not any(fnmatch.fnmatchcase(name, pattern) for pattern in TAP_KEPT)]
    for name in unchained:
        violations.append(f"flop {name} is on no chain")
    summary = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} scan cells, "
               f"{latches} lockup latches, {retimes} of the cells head retiming flops")
    return summary, violations


CHECKS = [
    ("utilization", check_utilization),
    ("hold buffers", check_hold_buffers),
    ("keep-out", check_keepout),
    ("pin sides", check_pin_sides),
    ("macro orientation", check_macro_orientation),
    ("macro overlap", check_macro_overlap),
    ("regions", check_regions),
    ("routing layers", check_routing_layers),
    ("scan chains", check_chains),
]


# judged on the routed database only; at placement the figure is reported, not judged
ROUTED_ONLY = {"utilization"}


def run_checks(facts, placed=False):
    failed = []
    for name, check in CHECKS:
        if placed and name in ROUTED_ONLY:
            try:
                summary, _ = check(facts)
            except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
                summary = f"could not be computed: {error!r}"
            print(f"not judged {name}: {summary}; judged on the routed database")
            continue
        try:
            summary, violations = check(facts)
        except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
            summary, violations = "", [f"could not be checked: {error!r}"]
        if violations:
            failed.append(name)
            print(f"FAIL {name}: {len(violations)} violation{'s' if len(violations) > 1 else ''}")
            for violation in violations:
                print(f"    {violation}")
        else:
            print(f"pass {name}: {summary}")
    return failed


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed geneseo_trk database and the flow settings to the floorplan and scan plan.")
    parser.add_argument("design", nargs="?", default=os.path.join(REPO, PLACED),
                        help="placed or routed .odb, or facts .json written by --facts")
    parser.add_argument("--flow", default=os.path.join(REPO, "flow"), help="flow folder with config.mk")
    parser.add_argument("--facts", help="write the facts read from the database to this .json")
    parser.add_argument("--placed", action="store_true",
                        help="a placed database: report utilization without judging it")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        with open(args.facts, "w") as handle:
            json.dump(dump_database(args.design, args.flow), handle, indent=1)
        return 0

    if args.design.endswith(".json"):
        with open(args.design) as handle:
            facts = json.load(handle)
    else:
        openroad = shutil.which(os.environ.get("OPENROAD_EXE", "openroad"))
        if openroad is None:
            print("check_floorplan: FAIL, openroad is not on the path to read the database")
            return 2
        with tempfile.TemporaryDirectory() as scratch:
            facts_path = args.facts or os.path.join(scratch, "facts.json")
            command = [openroad, "-python", "-exit", os.path.abspath(__file__), args.design,
                       "--flow", args.flow, "--facts", facts_path, "--dump"]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(facts_path):
                print(result.stdout[-2000:] + result.stderr[-2000:])
                print(f"check_floorplan: FAIL, could not read {args.design}")
                return 2
            with open(facts_path) as handle:
                facts = json.load(handle)

    print(f"check_floorplan: {args.design}")
    if facts.get("database", args.design) != args.design:
        print(f"check_floorplan: facts of {facts['database']}")
    failed = run_checks(facts, placed=args.placed)
    if failed:
        print(f"check_floorplan: FAIL, first in {failed[0]}; failing: {', '.join(failed)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
