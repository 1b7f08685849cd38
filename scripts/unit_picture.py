#!/usr/bin/env python3
"""usage: unit_picture.py [--size=PIXELS] DATABASE OUT.png"""

import collections
import os
import re
import subprocess
import sys
import tempfile

# unit classes in legend order: label, colour, and the patterns of the instance paths they hold
UNITS = [
    ("sample port", 0x1f77b4, [r"u_core\.u_smp_port\.", r"u_core\.u_smp_reset\."]),
    ("bank control", 0x17becf, [r"u_core\.u_bank_ctrl\."]),
    ("sample banks", 0x9edae5, [r"u_core\.g_bank\["]),
    ("pass scheduler", 0xbcbd22, [r"u_core\.u_pass_sched\."]),
    ("lane 0", 0xd62728, [r"u_core\.g_lane\[0\]\.u_lane\."]),
    ("lane 1", 0xff7f0e, [r"u_core\.g_lane\[1\]\.u_lane\."]),
    ("lane states", 0xff9896, [r"u_core\.g_lane\[\d+\]\.u_(sram|mbist)\."]),
    ("squarer", 0x2ca02c, [r"u_core\.u_squarer\."]),
    ("accumulators", 0x98df8a, [r"u_core\.g_acc\["]),
    ("loop engine", 0x9467bd, [r"u_core\.u_loop_engine\.", r"u_core\.u_sram_loop\.", r"u_core\.u_loop_mbist\."]),
    ("TAP, ring, control", 0xe377c2, [r"u_core\.u_(tap_ctrl|reg_ring|ctrl_regs|mbist_ctrl|core_reset|tck_reset)\."]),
]
BUFFERS = ("buffers, clock tree", 0x7f7f7f)
UNASSIGNED = ("not assigned", 0xd0d0d0)

# Buffers added by the flow carry these prefixes. They pass labels on like any cell, but
# are drawn in their own class.
BUFFER_NAMES = re.compile(r"^(fanout|wire|hold|rebuffer|load_slew|max_cap|split|clone|clkload)\d|^clkbuf_")

# A net with more pins than this (resets, scan enable, test mode) says nothing of the unit.
WIDE_NET = 40
ROUNDS = 6


def unit_of_name(name):
    for index, (_, _, patterns) in enumerate(UNITS):
        if any(re.match(pattern, name) for pattern in patterns):
            return index
    return None


def classify(database, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # instances and their signal nets; the macros vote with their unit, and are drawn as outlines
    cells = []
    macros = set()
    neighbours = {}
    label = {}
    buffer = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() != "CORE":
            continue
        box = inst.getBBox()
        name = inst.getName().replace("\\", "")
        index = len(cells)
        cells.append((name, (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)))
        if master.isBlock():
            macros.add(index)
        unit = unit_of_name(name)
        if unit is not None:
            label[index] = unit
        elif BUFFER_NAMES.match(name):
            buffer.add(index)
        neighbours[index] = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL":
                neighbours[index].add(net.getName())

    members = collections.defaultdict(list)
    for index, nets in neighbours.items():
        for net in nets:
            members[net].append(index)
    members = {net: cells_on for net, cells_on in members.items() if len(cells_on) <= WIDE_NET}

    # Labels spread a level a round from the named cells: an unnamed cell takes the unit
    # that most of its labelled neighbours hold.
    for _ in range(ROUNDS):
        found = {}
        for index in neighbours:
            if index in label:
                continue
            votes = collections.Counter()
            for net in neighbours[index]:
                for other in members.get(net, ()):
                    if other != index and other in label:
                        votes[label[other]] += 1
            if votes:
                found[index] = max(sorted(votes), key=lambda unit: votes[unit])
        if not found:
            break
        label.update(found)

    with open(out, "w") as handle:
        core = block.getCoreArea()
        handle.write("core\t%g\t%g\t%g\t%g\n" % (core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale))
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            handle.write("keepout\t%g\t%g\t%g\t%g\n" % (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
        for index, (name, rectangle) in enumerate(cells):
            if index in macros:
                handle.write("macro\t%g\t%g\t%g\t%g\t%s\n" % (*rectangle, name))
                continue
            if index in buffer:
                unit = "buffer"
            else:
                unit = label.get(index, "none")
            handle.write("cell\t%g\t%g\t%g\t%g\t%s\n" % (*rectangle, unit))


def draw(shapes, out, size):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")

    classes = [(label, colour) for label, colour, _ in UNITS] + [BUFFERS, UNASSIGNED]
    cell_layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    keepout_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    core = None
    counts = collections.Counter()
    for kind, values in shapes:
        box = db.DBox(*values[:4])
        if kind == "core":
            core = box
            top.shapes(outline_layer).insert(box)
        elif kind == "keepout":
            top.shapes(keepout_layer).insert(box)
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
        elif kind == "cell":
            unit = values[4]
            index = len(UNITS) if unit == "buffer" else len(UNITS) + 1 if unit == "none" else int(unit)
            counts[index] += 1
            top.shapes(cell_layers[index]).insert(box)
    if core is None:
        raise ValueError("no core area in the shapes")

    # legend to the right of the core, a row a class with its cell count
    margin = core.width() * 0.02
    step = core.height() / 16.0
    left = core.right + margin * 2
    for index, (label, _) in enumerate(classes):
        bottom = core.top - step * (index + 1)
        top.shapes(cell_layers[index]).insert(db.DBox(left, bottom, left + step * 0.7, bottom + step * 0.7))
        text = db.DText(f"{label} ({counts[index]})", db.DTrans(left + step, bottom + step * 0.1))
        top.shapes(text_layer).insert(text)
    bottom = core.top - step * (len(classes) + 1.2)
    top.shapes(macro_layer).insert(db.DBox(left, bottom, left + step * 0.7, bottom + step * 0.7))
    top.shapes(text_layer).insert(db.DText("macros", db.DTrans(left + step, bottom + step * 0.1)))
    bottom -= step * 1.2
    top.shapes(keepout_layer).insert(db.DBox(left, bottom, left + step * 0.7, bottom + step * 0.7))
    top.shapes(text_layer).insert(db.DText("keep-out", db.DTrans(left + step, bottom + step * 0.1)))
    frame = db.DBox(core.left - margin, core.bottom - margin, core.right + core.width() * 0.68, core.top + margin)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.clear_layers()

    def add(layer, frame_colour, fill_colour, dither):
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.frame_color = frame_colour
        props.fill_color = fill_colour
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    add(outline_layer, 0x808080, 0xffffff, 1)
    add(keepout_layer, 0xc00000, 0xffffff, 1)
    for index, (_, colour) in enumerate(classes):
        add(cell_layers[index], colour, colour, 0)
    add(macro_layer, 0x000000, 0xffffff, 1)
    add(text_layer, 0x000000, 0x000000, 0)

    view.zoom_box(frame)
    width = size
    height = int(round(size * frame.height() / frame.width()))
    view.save_image(out, width, height)
    return counts, classes


def read_shapes(path):
    shapes = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in ("core", "keepout", "macro", "cell") or len(fields) < 5:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            shapes.append((fields[0], [float(value) for value in fields[1:5]] + fields[5:]))
    return shapes


def main():
    args = sys.argv[1:]

    # inside OpenROAD: unit of every cell
    if args and args[0] == "--classify":
        classify(args[1], args[2])
        return 0

    size = 640
    if args and args[0].startswith("--size="):
        size = int(args.pop(0).split("=", 1)[1])
    if len(args) != 2:
        print(__doc__)
        return 1
    database, out = args
    if not os.path.isfile(database):
        print(f"unit_picture: no database at {database}")
        return 1

    with tempfile.TemporaryDirectory() as work:
        table = os.path.join(work, "cells.tsv")
        run = subprocess.run(["openroad", "-no_splash", "-python", os.path.abspath(__file__),
                              "--classify", os.path.abspath(database), table],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(table):
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print(f"unit_picture: cells of {database} could not be classified")
            return 1
        shapes = read_shapes(table)
    counts, classes = draw(shapes, out, size)
    total = sum(counts.values())
    for index, (label, _) in enumerate(classes):
        print(f"unit_picture: {label:24} {counts[index]:6d} cells")
    print(f"unit_picture: {total} cells drawn in {out}")
    return 0


# OpenROAD's Python reports a SystemExit, even of 0, as an error, so only a failure exits.
if __name__ == "__main__":
    status = main()
    if status:
        sys.exit(status)
