#!/usr/bin/env python3
"""Equivalence of release 1.1 and the gated RTL, each clock gate taken as a load enable."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "geneseo_trk"
GATE_CELL = "sg13g2_slgcp_1"
SCAN_ENABLE_PAD = "u_pad_scan_en"
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# standard cells instantiated in the RTL, as logic
LOGIC_CELLS = {
    "sg13g2_and2_1": ("X", lambda pins: ("and", pins["A"], pins["B"])),
    "sg13g2_a21o_1": ("X", lambda pins: ("or", ("and", pins["A1"], pins["A2"]), pins["B1"])),
}

FLOP_WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe",
                    "$aldff": "$aldffe", "$aldffe": "$aldffe", "$dffsr": "$dffsre", "$dffsre": "$dffsre"}
STATE_CELLS = {"$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff",
               "$sdffe", "$sdffce", "$adlatch", "$dlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}


class CheckError(Exception):
    pass


def liberty_files():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    libs = Path(kit) / "ihp-sg13g2" / "libs.ref"
    files = [libs / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             libs / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += [libs / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]
    for file in files:
        if not file.is_file():
            raise CheckError(f"missing liberty file {file}")
    return files


def run_yosys(script, log, timeout):
    command = ["yosys", "-q", "-l", str(log), "-s", str(script)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError("yosys not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {timeout} s ({script.name})")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CheckError(f"yosys failed on {script.name} (exit {result.returncode}):\n{tail}")
    return log.read_text()


def elaborate(rtl, work, name, timeout):
    sources = sorted(Path(rtl).glob("*.sv"))
    if not sources:
        raise CheckError(f"no .sv files in {rtl}")
    lines = [f"read_liberty -lib {file}" for file in liberty_files()]
    lines.append("read_slang " + " ".join(str(file) for file in sources) + f" --top {TOP}")
    lines += [f"hierarchy -top {TOP}", "proc", "opt_clean", f"write_json {work / (name + '.json')}"]
    script = work / f"{name}_elaborate.ys"
    script.write_text("\n".join(lines) + "\n")
    run_yosys(script, work / f"{name}_elaborate.log", timeout)
    return json.loads((work / f"{name}.json").read_text())


def width(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    """The flat top module of a yosys JSON netlist, rewritten in place."""

    def __init__(self, design):
        self.blackboxes = {name for name, module in design["modules"].items()
                           if width(module.get("attributes", {}).get("blackbox", 0))}
        if TOP not in design["modules"]:
            raise CheckError(f"no module {TOP} in the elaborated design")
        self.module = design["modules"][TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        bits = [bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.next_cell = 0
        for name, cell in self.cells.items():
            if cell["type"] in self.blackboxes or cell["type"] == GATE_CELL:
                continue
            if cell["type"].startswith("$") and cell["type"] not in STATE_CELLS:
                continue
            if cell["type"] not in STATE_CELLS:
                raise CheckError(f"cell {name} of type {cell['type']} is neither logic, state nor a kit cell")

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, connections, parameters):
        self.next_cell += 1
        name = f"$equiv_gating${self.next_cell}"
        self.cells[name] = {"hide_name": 1, "type": kind, "attributes": {},
                            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
                            "connections": connections}
        return name

    def gate2(self, operation, a, b):
        y = self.new_bit()
        self.add_cell(f"${operation}", {"A": [a], "B": [b], "Y": [y]},
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
        return y

    def buffer(self, a, y):
        self.add_cell("$pos", {"A": [a], "Y": [y]}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})

    def drivers(self):
        driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                output = directions.get(pin) == "output" or (
                    cell["type"].startswith("$") and pin in ("Y", "Q", "DATA", "RD_DATA"))
                if output:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            driver[bit] = (name, pin, index)
        return driver

    def loads(self):
        load = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") != "output" and not (
                        cell["type"].startswith("$") and pin in ("Y", "Q", "DATA", "RD_DATA")):
                    for bit in bits:
                        if isinstance(bit, int):
                            load[bit].append((name, pin))
        return load

    def public_names(self):
        names = collections.defaultdict(set)
        for net, value in self.netnames.items():
            if width(value.get("hide_name", 0)) or net.startswith("$"):
                continue
            for index, bit in enumerate(value["bits"]):
                if isinstance(bit, int):
                    names[bit].add(f"{net}[{index}]")
        return names

    # standard logic cells of the RTL become yosys logic
    def map_logic_cells(self):
        count = 0
        for name, cell in list(self.cells.items()):
            if cell["type"] not in LOGIC_CELLS:
                continue
            output, function = LOGIC_CELLS[cell["type"]]
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}

            def build(term):
                if isinstance(term, tuple):
                    return self.gate2(term[0], build(term[1]), build(term[2]))
                return term

            result = build(function(pins))
            del self.cells[name]
            self.buffer(result, pins[output])
            count += 1
        return count

    # every register behind a clock gate becomes an enabled register on the ungated clock
    def gates_to_enables(self):
        driver = self.drivers()
        load = self.loads()
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == GATE_CELL}
        gated_clock = {cell["connections"]["GCLK"][0]: name for name, cell in gates.items()}
        for bit, gate in gated_clock.items():
            for cell_name, pin in load[bit]:
                cell = self.cells[cell_name]
                if cell["type"] == GATE_CELL and pin == "CLK":
                    continue
                if cell["type"] in STATE_CELLS and pin == "CLK":
                    if cell["type"] not in FLOP_WITH_ENABLE:
                        raise CheckError(f"{cell_name} ({cell['type']}) behind gate {gate} has no enable form")
                    if not width(cell["parameters"]["CLK_POLARITY"]):
                        raise CheckError(f"{cell_name} takes the falling edge of gated clock {gate}")
                    continue
                raise CheckError(f"gated clock of {gate} reaches {cell_name}.{pin} ({cell['type']})")
            for port, value in self.ports.items():
                if bit in value["bits"]:
                    raise CheckError(f"gated clock of {gate} reaches port {port}")

        enable_of = {}

        def chain(gate):
            if gate not in enable_of:
                pins = gates[gate]["connections"]
                own = self.gate2("or", pins["GATE"][0], pins["SCE"][0])
                source = driver.get(pins["CLK"][0])
                if source and source[0] in gates and source[1] == "GCLK":
                    clock, outer = chain(source[0])
                    enable_of[gate] = (clock, self.gate2("and", outer, own))
                else:
                    enable_of[gate] = (pins["CLK"][0], own)
            return enable_of[gate]

        rewritten = 0
        for name, cell in list(self.cells.items()):
            if cell["type"] not in FLOP_WITH_ENABLE:
                continue
            gate = gated_clock.get(cell["connections"]["CLK"][0])
            if gate is None:
                continue
            clock, enable = chain(gate)
            if "EN" in cell["connections"]:
                old = cell["connections"]["EN"][0]
                if not width(cell["parameters"]["EN_POLARITY"]):
                    old = self.gate2("xor", old, "1")
                enable = self.gate2("and", old, enable)
            cell["type"] = FLOP_WITH_ENABLE[cell["type"]]
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = format(1, "032b")
            cell.setdefault("port_directions", {})["EN"] = "input"
            rewritten += len(cell["connections"]["Q"])
        for gate in gates:
            del self.cells[gate]
        return len(gates), rewritten

    # macros and pads are cut: outputs become inputs, inputs become outputs
    def cut_blackboxes(self):
        chip_bits = {bit for value in self.ports.values() for bit in value["bits"] if isinstance(bit, int)}
        cut = 0
        tied = False
        for name, cell in list(self.cells.items()):
            if cell["type"] not in self.blackboxes or cell["type"] in LOGIC_CELLS or cell["type"] == GATE_CELL:
                continue
            if cell["type"].startswith("sg13g2_") and not cell["type"].startswith("sg13g2_IOPad"):
                raise CheckError(f"no model for kit cell {name} ({cell['type']})")
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                if all(isinstance(bit, int) and bit in chip_bits for bit in bits):
                    continue
                port = f"cut.{name}.{pin}"
                direction = directions[pin]
                if direction == "output":
                    new = []
                    for bit in bits:
                        if isinstance(bit, int):
                            new.append(bit)
                        else:
                            new.append(self.new_bit())
                    if name == SCAN_ENABLE_PAD and pin == "p2c":
                        self.buffer("0", new[0])
                        tied = True
                    else:
                        self.ports[port] = {"direction": "input", "bits": new}
                elif direction == "input":
                    new = []
                    for bit in bits:
                        fresh = self.new_bit()
                        self.buffer(bit, fresh)
                        new.append(fresh)
                    self.ports[port] = {"direction": "output", "bits": new}
                else:
                    raise CheckError(f"{name}.{pin} is {direction} and not on a chip port")
            del self.cells[name]
            cut += 1
        if not tied:
            raise CheckError(f"no pad {SCAN_ENABLE_PAD} to tie scan_en low")

        # the chip's own ports end at the pads, which are gone
        load = self.loads()
        driver = self.drivers()
        for port, value in list(self.ports.items()):
            if port.startswith("cut."):
                continue
            bits = [bit for bit in value["bits"] if isinstance(bit, int)]
            if any(load.get(bit) for bit in bits) or any(bit in driver for bit in bits):
                raise CheckError(f"chip port {port} meets logic past its pad")
            del self.ports[port]
        return cut

    def registers(self):
        """Every register bit: its public names, clock root and edge."""
        names = self.public_names()
        port_of = {}
        for port, value in self.ports.items():
            for index, bit in enumerate(value["bits"]):
                port_of[bit] = f"{port}[{index}]"
        result = []
        for name, cell in self.cells.items():
            if cell["type"] not in STATE_CELLS:
                continue
            if cell["type"] in ("$mem", "$mem_v2"):
                raise CheckError(f"memory {name} left in the RTL")
            if "Q" not in cell["connections"]:
                raise CheckError(f"state cell {name} ({cell['type']}) has no Q")
            clock_pin = "CLK" if "CLK" in cell["connections"] else "EN"
            clock_bit = cell["connections"][clock_pin][0]
            polarity = cell["parameters"].get(f"{clock_pin}_POLARITY", "1")
            clock = port_of.get(clock_bit) or min(names.get(clock_bit, {f"net {clock_bit}"}))
            edge = f"{cell['type']} {clock} {width(polarity)}"
            for bit in cell["connections"]["Q"]:
                result.append((frozenset(names.get(bit, ())), edge, name))
        return result

    def public_widths(self):
        return {net: len(value["bits"]) for net, value in self.netnames.items()
                if not net.startswith("$") and not width(value.get("hide_name", 0))}

    def hide_unpaired_names(self, partner):
        """Net names the other design lacks become internal, so that equiv_make
        reroutes every reader through a paired name (a gate's enable pin would
        otherwise name a net and keep its readers off the $equiv cell)."""
        hidden = 0
        for net in list(self.netnames):
            if net.startswith("$") or net in self.ports:
                continue
            if partner.get(net) != len(self.netnames[net]["bits"]):
                value = self.netnames.pop(net)
                value["hide_name"] = 1
                self.netnames[f"$unpaired${net}"] = value
                hidden += 1
        return hidden

    def write(self, path):
        design = {"creator": "equiv_gating", "modules": {TOP: self.module}}
        Path(path).write_text(json.dumps(design))


def match_registers(gold, gate):
    """Pair register bits by name; return the count and the faults."""
    faults = []
    gate_by_name = {}
    for names, edge, cell in gate:
        for name in names:
            gate_by_name[name] = (edge, cell)
    gold_names = set()
    matched = 0
    registers = set()
    for names, edge, cell in gold:
        gold_names |= names
        if not names:
            faults.append(f"gold register bit of {cell} has no name")
            continue
        partners = [gate_by_name[name] for name in sorted(names) if name in gate_by_name]
        if not partners:
            faults.append(f"unmatched gold register {min(names)}")
            continue
        gate_edge = partners[0][0]
        if gate_edge.split()[1:] != edge.split()[1:]:
            faults.append(f"register {min(names)} is clocked by {edge.split()[1]} in gold "
                          f"and {gate_edge.split()[1]} in gate")
        matched += 1
        registers.add(min(names).rsplit("[", 1)[0])
    for names, edge, cell in gate:
        if not names:
            faults.append(f"gate register bit of {cell} has no name")
        elif not names & gold_names:
            faults.append(f"unmatched gate register {min(names)}")
    return matched, len(registers), faults


def prepare(rtl, work, name, timeout):
    design = elaborate(rtl, work, name, timeout)
    netlist = Netlist(design)
    figures = {"logic cells": netlist.map_logic_cells()}
    figures["gates"], figures["gated register bits"] = netlist.gates_to_enables()
    figures["cut cells"] = netlist.cut_blackboxes()
    return netlist, figures, netlist.registers()


PROOF = """read_json {gold}
rename {top} gold
read_json {gate}
rename {top} gate
async2sync
dffunmap
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq {seq}
equiv_status
equiv_induct -seq {seq}
equiv_status
"""

STATUS = re.compile(r"Found (\d+) \$equiv cells in (\S+):\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven")


def prove(work, seq, timeout):
    script = work / "proof.ys"
    script.write_text(PROOF.format(gold=work / "gold_cut.json", gate=work / "gate_cut.json", top=TOP, seq=seq))
    log = run_yosys(script, work / "proof.log", timeout)
    found = STATUS.findall(log)
    if len(found) != 2:
        raise CheckError("equiv_status not found twice in the proof log")
    total, _, proven, unproven = (int(value) if value.isdigit() else value for value in found[-1])
    last = log[log.rindex("Executing EQUIV_STATUS"):]
    unproven_cells = re.findall(r"Unproven \$equiv \S+: \\?(\S+ \[\d+\]|\S+)", last)
    return total, proven, unproven, unproven_cells, int(found[0][2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gold", help="rtl folder of the reference (release 1.1)")
    parser.add_argument("gate", help="rtl folder of the gated design")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--seq", type=int, default=1, help="induction depth")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each yosys run")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        gold, gold_figures, gold_registers = prepare(arguments.gold, work, "gold", arguments.timeout)
        gate, gate_figures, gate_registers = prepare(arguments.gate, work, "gate", arguments.timeout)
        gold_names, gate_names = gold.public_widths(), gate.public_widths()
        gold_figures["unpaired names"] = gold.hide_unpaired_names(gate_names)
        gate_figures["unpaired names"] = gate.hide_unpaired_names(gold_names)
        gold.write(work / "gold_cut.json")
        gate.write(work / "gate_cut.json")
        for name, figures in (("gold", gold_figures), ("gate", gate_figures)):
            print(f"{name}: " + ", ".join(f"{value} {key}" for key, value in figures.items()))
        matched, named, faults = match_registers(gold_registers, gate_registers)
        print(f"registers: {len(gold_registers)} gold bits, {len(gate_registers)} gate bits, "
              f"{matched} bits of {named} registers matched")
        for fault in faults[:50]:
            print(f"FAIL {fault}")
        if len(faults) > 50:
            print(f"FAIL ... {len(faults) - 50} more")
        if faults:
            print(f"equiv_gating: FAIL, registers do not match, {time.time() - start:.0f} s")
            return 1
        total, proven, unproven, cells, simple = prove(work, arguments.seq, arguments.timeout)
        print(f"equiv cells: {total}, proven {proven} ({simple} by equiv_simple), unproven {unproven}")
        for cell in cells[:50]:
            print(f"FAIL unproven {cell.replace('_gold ', ' ')}")
        if len(cells) > 50:
            print(f"FAIL ... {len(cells) - 50} more unproven")
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"equiv_gating: FAIL after {time.time() - start:.0f} s")
        return 1
    passed = not faults and unproven == 0 and total > 0
    verdict = "PASS" if passed else "FAIL"
    print(f"equiv_gating: {verdict}, {matched} register bits ({named} registers) matched, "
          f"{proven} of {total} cells proven, {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
