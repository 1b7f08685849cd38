#!/usr/bin/env python3
import argparse
import json
import os
import re

import gatesim

NAME = "scan_description"
CHAIN_COUNT = 8
CLOCKS = ("core_clk", "smp_clk", "tck")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+_\d+$")
RETIME = re.compile(r"^scan_retime_\d+$")
RETIME_MASTER = re.compile(r"^sg13g2_sdfrbpq_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w+_\d+$")
LATCH = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TEST_MODE_GATE = re.compile(r"^sg13g2_(and2|nand2)_\d+$")


NOTES = [
    "length counts the flops of a chain, as the stitching record does. scan_cells adds the head retiming flop. "
    "shift_cycles is the shift length, the shift pulses that a load or unload of the chain takes, and equals "
    "scan_cells.",
    "A cell of kind retime is the first scan cell of its chain, a flop on the falling edge of the first flop's "
    "clock, inverted by the cell named as its inverter. The tester applies a bit after a rising shift edge, the "
    "retiming flop takes it at the falling edge of that pulse and the first flop at the next rising edge. "
    "Its content is shifted out last in an unload and is not a test bit.",
    "In a load of S shift pulses (S at least shift_cycles), the bit applied in the cycle of pulse S - p reaches "
    "the scan cell at position p (lockup latches not counted) of a chain that starts with a retiming flop, and "
    "the bit applied in the cycle before pulse S - p, of any other chain. scan_en rises in the cycle before the "
    "first pulse and stays high through the last one. In an unload, the scan output read before pulse k + 1 "
    "carries the cell at position scan_cells - 1 - k.",
    "gate names the clock gate that drives a cell's clock through buffers and inverters alone. Where that gate "
    "takes its own clock from another gate, gates lists every gate from the cell's own up to the clock pad.",
]


def is_buffer(master):
    return bool(gatesim.BUFFER.match(master))


# scan flop SCD pins and latch D pins reached from a net through buffers and
# inverters, each with the parity of the inverters passed
def chain_loads(netlist, net, inverted=False):
    found = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for name, pin in netlist.loads.get(net, []):
            master = netlist.instances[name][0]
            if is_buffer(master):
                pending.append((netlist.net(name, "X"), parity))
            elif INVERTER.match(master):
                pending.append((netlist.net(name, "Y"), not parity))
            elif (pin == "SCD" and SCAN_FLOP.match(master)) or (pin == "D" and LATCH.match(master)):
                found.append((name, parity))
    return sorted(found)


# chain cells fed by a cell's outputs, or by the scan input net for no cell
def successors(netlist, cell, scan_in_net=None):
    if cell is None:
        return chain_loads(netlist, scan_in_net)
    found = []
    for pin, inverted in (("Q", False), ("Q_N", True)):
        net = netlist.net(cell, pin)
        if net is not None:
            found += chain_loads(netlist, net, inverted)
    return sorted(found)


def port_of_pad(netlist, name):
    pins = netlist.instances[name][1]
    return pins["pad"][0] if pins.get("pad") else None


# the chain cell that drives a scan output, back through buffers, inverters and
# the gate that passes it in test mode; returns the cell and the parity
def scan_out_source(netlist, port):
    net = netlist.pad_net(port)
    test_mode = netlist.pad_net("test_mode")
    parity = False
    gated = False
    for _ in range(64):
        if net not in netlist.drivers:
            raise gatesim.CheckError(f"{port} is driven by nothing at net {net}")
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if is_buffer(master):
            net = pins["A"][0]
        elif INVERTER.match(master):
            net = pins["A"][0]
            parity = not parity
        elif TEST_MODE_GATE.match(master) and not gated:
            inputs = [pins["A"][0], pins["B"][0]]
            controls = [input_net for input_net in inputs if unbuffered(netlist, input_net) == test_mode]
            if len(controls) != 1:
                raise gatesim.CheckError(f"{port} passes {name} ({master}), which test_mode does not control")
            net = inputs[1 - inputs.index(controls[0])]
            parity ^= master.startswith("sg13g2_nand")
            gated = True
        elif (SCAN_FLOP.match(master) or LATCH.match(master)) and pin in ("Q", "Q_N"):
            return name, parity ^ (pin == "Q_N")
        else:
            raise gatesim.CheckError(f"{port} is driven through {name} ({master}), "
                                     f"which is no buffer, inverter or test_mode gate")
    raise gatesim.CheckError(f"{port} is more than 64 cells from any chain cell")


def unbuffered(netlist, net):
    while net in netlist.drivers:
        name, _ = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if not is_buffer(master):
            break
        net = pins["A"][0]
    return net


# clock port behind a net, through buffers, inverters, clock gates and its pad;
# returns the port, whether the net sees it inverted, and the clock gates passed,
# the one nearest the net first
def trace_clock(netlist, net, cache=None):
    if cache is not None and net in cache:
        return cache[net]
    start = net
    parity = False
    gates = []
    for _ in range(256):
        if net not in netlist.drivers:
            raise gatesim.CheckError(f"clock net {net} is driven by nothing")
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if master.startswith("sg13g2_IOPadIn"):
            port = port_of_pad(netlist, name)
            if port not in CLOCKS:
                raise gatesim.CheckError(f"clock net {start} comes from port {port}, which is no clock")
            result = (port, parity, tuple(gates))
            break
        if is_buffer(master):
            net = pins["A"][0]
        elif INVERTER.match(master):
            net = pins["A"][0]
            parity = not parity
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            gates.append(name)
            net = pins["CLK"][0]
        else:
            raise gatesim.CheckError(f"clock net {start} comes from {name} ({master}), "
                                     f"which is no clock buffer, inverter, clock gate or clock pad")
    else:
        raise gatesim.CheckError(f"clock net {start} passes more than 256 cells")
    if cache is not None:
        cache[start] = result
    return result


# clock, edge or open phase, and clock gates of a flop or latch: gate is the one that
# drives its clock, and gates lists every gate from that one up to the clock pad when
# gates are nested
def timing(netlist, name, cache=None):
    master, pins = netlist.instances[name]
    if FLOP.match(master):
        pin, active = "CLK", ("rise", "fall")
    elif LATCH.match(master):
        pin = "GATE_N" if "GATE_N" in pins else "GATE"
        active = ("low", "high") if pin == "GATE_N" else ("high", "low")
    else:
        raise gatesim.CheckError(f"{name} ({master}) is no flop or latch")
    if len(pins.get(pin, [])) != 1:
        raise gatesim.CheckError(f"{name} has no net on {pin}")
    clock, inverted, gates = trace_clock(netlist, pins[pin][0], cache)
    entry = {"clock": clock}
    entry["edge" if pin == "CLK" else "transparent"] = active[inverted]
    if gates:
        entry["gate"] = gates[0]
    if len(gates) > 1:
        entry["gates"] = list(gates)
    return entry


def cell_kind(netlist, name):
    master = netlist.instances[name][0]
    if not SCAN_FLOP.match(master):
        return "lockup"
    return "retime" if RETIME.match(name) else "flop"


# the inverter that a retiming flop's clock comes from, behind any buffers, or None
def retime_inverter(netlist, name):
    net = netlist.net(name, "CLK")
    for _ in range(64):
        if net not in netlist.drivers:
            break
        driver, _ = netlist.drivers[net]
        master, pins = netlist.instances[driver]
        if INVERTER.match(master):
            return driver
        if not is_buffer(master):
            break
        net = pins["A"][0]
    return None


# Cycles from a scan input change to the scan output read that carries it, in a
# continuous shift. The tester changes the scan inputs after a rising edge and reads
# the outputs before the next one. Time counts half periods from that rising edge,
# so rising edges fall on even counts and falling edges on odd ones.
def flush_delay(cells):
    time = 0
    for cell in cells:
        if cell["kind"] in ("flop", "retime"):
            parity = 0 if cell["edge"] == "rise" else 1
            time += 1
            if time % 2 != parity:
                time += 1
        else:
            open_parity = 1 if cell["transparent"] == "low" else 0
            if time % 2 != open_parity:
                time += 1
    return time // 2


# A falling-edge head takes the bit of its own pulse's cycle and a rising one the
# bit of the cycle before. The cycle that raises scan_en has no pulse, so a
# falling-edge head needs one pulse more than the flush delay.
def shift_cycles(cells):
    heads = [cell for cell in cells if cell["kind"] != "lockup"]
    return flush_delay(cells) + int(bool(heads) and heads[0]["edge"] == "fall")


def scan_cells(cells):
    return sum(cell["kind"] in ("flop", "retime") for cell in cells)


# a retiming flop stands ahead of the first flop alone, on the falling edge of its clock,
# and every other flop shifts on the rising edge
def check_retime(index, cells):
    for position, cell in enumerate(cells):
        if cell["kind"] != "retime":
            continue
        if not RETIME_MASTER.match(cell["master"]):
            raise gatesim.CheckError(f"chain {index}: retiming flop {cell['name']} is a {cell['master']}, "
                                     f"not an sg13g2_sdfrbpq")
        following = cells[position + 1] if position + 1 < len(cells) else None
        if position != 0 or following is None or following["kind"] != "flop":
            raise gatesim.CheckError(f"chain {index}: retiming flop {cell['name']} stands at position {position}, "
                                     f"not directly ahead of the first flop")
        if cell["edge"] != "fall" or following["edge"] != "rise" or cell["clock"] != following["clock"]:
            raise gatesim.CheckError(f"chain {index}: retiming flop {cell['name']} takes the {cell['edge']} of "
                                     f"{cell['clock']} ahead of {following['name']} on the {following['edge']} of "
                                     f"{following['clock']}, not the falling edge of its head's clock")
        if cell["inverter"] is None:
            raise gatesim.CheckError(f"chain {index}: retiming flop {cell['name']} has no inverter on its clock")
    for cell in cells:
        if cell["kind"] == "flop" and cell["edge"] != "rise":
            raise gatesim.CheckError(f"chain {index}: flop {cell['name']} takes the {cell['edge']} of "
                                     f"{cell['clock']}, and only a head retiming flop may shift on a falling edge")


def describe(netlist):
    cache = {}
    scan_flops = set(netlist.of_master(SCAN_FLOP.pattern))
    seen = set()
    chains = []
    for index in range(CHAIN_COUNT):
        scan_in = f"smp_data[{index}]"
        scan_out = f"scan_out[{index}]"
        cells = []
        last = None
        following = successors(netlist, None, netlist.pad_net(scan_in))
        while following:
            if len(following) > 1:
                names = ", ".join(name for name, _ in following[:3])
                raise gatesim.CheckError(f"chain {index} forks after {last or scan_in} into {names}")
            name, inverted = following[0]
            if name in seen:
                raise gatesim.CheckError(f"chain {index} reaches {name} a second time")
            seen.add(name)
            master = netlist.instances[name][0]
            cell = {"name": name, "kind": cell_kind(netlist, name), "master": master}
            cell.update(timing(netlist, name, cache))
            if cell["kind"] == "retime":
                cell["inverter"] = retime_inverter(netlist, name)
            cell["inverted"] = inverted
            cells.append(cell)
            last = name
            following = successors(netlist, name)

        source, output_inverted = scan_out_source(netlist, scan_out)
        if source != last:
            raise gatesim.CheckError(f"chain {index} is broken: it ends at {last or scan_in}, "
                                     f"but {scan_out} is driven from {source}")

        check_retime(index, cells)

        # a lockup latch holds the launching flop's value while that flop's clock is high
        launch = None
        for cell in cells:
            if cell["kind"] == "lockup":
                if launch and (cell["clock"] != launch["clock"] or cell["transparent"] != "low"
                               or launch["edge"] != "rise"):
                    raise gatesim.CheckError(f"chain {index}: lockup latch {cell['name']} is open while "
                                             f"{cell['clock']} is {cell['transparent']}, behind {launch['name']} "
                                             f"on the {launch['edge']} of {launch['clock']}")
                launch = None
                continue
            if launch and launch["clock"] != cell["clock"]:
                raise gatesim.CheckError(f"chain {index} passes from {launch['clock']} at {launch['name']} "
                                         f"to {cell['clock']} at {cell['name']} without a lockup latch")
            launch = cell

        chains.append({
            "chain": index,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": sum(cell["kind"] == "flop" for cell in cells),
            "lockup_latches": sum(cell["kind"] == "lockup" for cell in cells),
            "retiming_flops": sum(cell["kind"] == "retime" for cell in cells),
            "scan_cells": scan_cells(cells),
            "shift_cycles": shift_cycles(cells),
            "inverted_links": sum(cell["inverted"] for cell in cells) + output_inverted,
            "scan_out_inverted": output_inverted,
            "cells": cells,
        })

    missing = scan_flops - seen
    if missing:
        raise gatesim.CheckError(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")

    off_chain = []
    for name in netlist.of_master(FLOP.pattern):
        if name not in seen:
            entry = {"name": name, "master": netlist.instances[name][0]}
            entry.update(timing(netlist, name, cache))
            off_chain.append(entry)

    return {
        "design": "geneseo_trk",
        "generator": "scripts/scan_description.py",
        "netlist": os.path.basename(netlist.path),
        "shift": {"test_mode": 1, "scan_en": 1, "clocks": list(CLOCKS), "period_ns": 40.0, "high_ns": 20.0,
                  "inputs_change_after_rise_ns": [0.0, 16.0], "outputs_strobed": "before the rising edge",
                  "shift_length": "shift_cycles"},
        "notes": NOTES,
        "chains": chains,
        "off_chain": off_chain,
    }


# clock runs in shift order, such as "smp_clk 21, lockup, core_clk 967" or "retime, core_clk 988"
def runs(cells):
    parts = []
    previous = None
    count = 0
    for cell in cells + [None]:
        key = None if cell is None else (cell["kind"] if cell["kind"] in ("lockup", "retime")
                                         else f"{cell['clock']} {cell['edge']}")
        if key != previous and previous is not None:
            parts.append(previous if previous in ("lockup", "retime") else f"{previous.replace(' rise', '')} {count}")
            count = 0
        previous = key
        count += 1
    return ", ".join(parts)


def table(description):
    chains = description["chains"]
    rows = [("chain", "scan in", "scan out", "flops", "lockups", "retime", "scan cells", "shift cycles",
             "inversions", "clocks in shift order")]
    for chain in chains:
        rows.append((str(chain["chain"]), chain["scan_in"], chain["scan_out"], str(chain["length"]),
                     str(chain["lockup_latches"]), str(chain["retiming_flops"]), str(chain["scan_cells"]),
                     str(chain["shift_cycles"]), str(chain["inverted_links"]), runs(chain["cells"])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + row[-1] for row in rows]

    cells = [chain["scan_cells"] for chain in chains]
    spread = 100.0 * (max(cells) - min(cells)) / max(cells)
    lines.append(f"{sum(cells)} scan cells ({sum(chain['length'] for chain in chains)} flops and "
                 f"{sum(chain['retiming_flops'] for chain in chains)} head retiming flops) on {len(chains)} chains, "
                 f"{min(cells)} to {max(cells)} a chain ({spread:.2f}% apart), "
                 f"{sum(chain['lockup_latches'] for chain in chains)} lockup latches")
    gated = [cell for chain in chains for cell in chain["cells"] if cell.get("gate")]
    nested = [cell for cell in gated if cell.get("gates")]
    depth = max((len(cell["gates"]) for cell in nested), default=1 if gated else 0)
    lines.append(f"{len(gated)} chain cells behind {len({cell['gate'] for cell in gated})} clock gates, "
                 f"{len(nested)} of them behind nested gates, at most {depth} gates deep")
    retimed = [str(chain["chain"]) for chain in chains if chain["retiming_flops"]]
    if retimed:
        lines.append(f"Chains {', '.join(retimed)} start with a head retiming flop, which takes the scan input on "
                     f"the falling edge of the head's clock and is their first scan cell.")
    else:
        lines.append("no head retiming flops")
    lines.append(f"A load or unload takes {max(chain['shift_cycles'] for chain in chains)} shift cycles.")
    off_chain = description["off_chain"]
    lines.append(f"{len(off_chain)} flops off the chains:")
    for entry in off_chain:
        lines.append(f"  {entry['name']}  {entry['master']}  {entry['clock']} {entry['edge']}")
    return "\n".join(line.rstrip() for line in lines) + "\n"


# one cell a line
def write(description, handle):
    lines = ["{"]
    for key, value in description.items():
        if key in ("chains", "off_chain"):
            continue
        lines.append(f" {json.dumps(key)}: {json.dumps(value)},")
    lines.append(' "chains": [')
    for number, chain in enumerate(description["chains"]):
        lines.append("  {")
        for key, value in chain.items():
            if key != "cells":
                lines.append(f"   {json.dumps(key)}: {json.dumps(value)},")
        lines.append('   "cells": [')
        lines += [f"    {json.dumps(cell)}," for cell in chain["cells"]]
        lines[-1] = lines[-1].rstrip(",")
        lines.append("   ]")
        lines.append("  }" + ("," if number < len(description["chains"]) - 1 else ""))
    lines.append(" ],")
    lines.append(' "off_chain": [')
    lines += [f"  {json.dumps(entry)}," for entry in description["off_chain"]]
    lines[-1] = lines[-1].rstrip(",")
    lines.append(" ]")
    lines.append("}")
    handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan chain description of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True, help="description in JSON")
    parser.add_argument("--table", help="text table, by default the output with .txt in place of .json")
    arguments = parser.parse_args()
    table_path = arguments.table or os.path.splitext(arguments.output)[0] + ".txt"

    # a failed run leaves no description behind, not even an earlier one
    for path in (arguments.output, table_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        description = describe(gatesim.Netlist(arguments.netlist))
    except gatesim.CheckError as error:
        gatesim.finish(NAME, False, str(error))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        write(description, handle)
    text = table(description)
    with open(table_path, "w") as handle:
        handle.write(text)
    print(text, end="")

    chains = description["chains"]
    cells = [chain["scan_cells"] for chain in chains]
    gatesim.finish(NAME, True, f"{len(chains)} chains of {min(cells)} to {max(cells)} scan cells, "
                               f"{sum(chain['lockup_latches'] for chain in chains)} lockup latches, "
                               f"{sum(chain['retiming_flops'] for chain in chains)} head retiming flops, "
                               f"{len(description['off_chain'])} flops off the chains, written to {arguments.output}")


if __name__ == "__main__":
    main()
