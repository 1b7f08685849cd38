#!/usr/bin/env python3
import argparse
import json
import os
import random
import re

import gatesim
import scan_description

NAME = "gate_scan"
CHAIN_COUNT = 8
PORT = re.compile(r"^(smp_data|scan_out)\[(\d)\]$")
CHAIN_KEYS = ("chain", "scan_in", "scan_out", "length", "lockup_latches", "retiming_flops", "scan_cells",
              "shift_cycles", "scan_out_inverted", "cells")
PULSE = {"core_clk": 1, "smp_clk": 2, "tck": 4}
ALL_CLOCKS = 7
CELL_KEYS = {"flop": ("edge",), "retime": ("edge", "inverter"), "lockup": ("transparent",)}


def load_description(path):
    try:
        with open(gatesim.need(path, "scan description")) as handle:
            chains = json.load(handle)["chains"]
        missing = [f"{key} of chain {chain.get('chain')}" for chain in chains for key in CHAIN_KEYS if key not in chain]
        for chain in chains:
            for cell in chain.get("cells", []):
                if cell.get("kind") not in CELL_KEYS:
                    raise gatesim.CheckError(f"scan description {path} gives {cell.get('name')} the kind "
                                             f"{cell.get('kind')}, none of {', '.join(CELL_KEYS)}")
                keys = ("name", "kind", "clock", "inverted") + CELL_KEYS[cell["kind"]]
                missing += [f"{key} of {cell.get('name')}" for key in keys if key not in cell]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise gatesim.CheckError(f"scan description {path} is unreadable ({error!r})")
    if missing:
        raise gatesim.CheckError(f"scan description {path} lacks {len(missing)} entries, first {missing[0]}")
    if sorted(chain["chain"] for chain in chains) != list(range(CHAIN_COUNT)):
        raise gatesim.CheckError(f"scan description {path} does not hold chains 0 to {CHAIN_COUNT - 1}")
    return sorted(chains, key=lambda chain: chain["chain"])


def bit_of(port, kind):
    match = PORT.match(port)
    if not match or match.group(1) != kind:
        raise gatesim.CheckError(f"{port} is no {kind} port")
    return int(match.group(2))


# The first place where a chain of the netlist leaves its description. Each link is
# followed from the cell before it, so a cell that is swapped, missing or added, a fork,
# another inversion or another clock all show up.
def chain_difference(netlist, chain, cache):
    index = chain["chain"]
    cells = chain["cells"]
    following = scan_description.successors(netlist, None, netlist.pad_net(chain["scan_in"]))
    previous = chain["scan_in"]
    for position, cell in enumerate(cells):
        expected = [(cell["name"], cell["inverted"])]
        if following != expected:
            seen = ", ".join(f"{name}{' inverted' if inverted else ''}" for name, inverted in following) or "nothing"
            return (f"chain {index} position {position}: the description has {cell['name']}"
                    f"{' inverted' if cell['inverted'] else ''} behind {previous}, the netlist feeds {seen}")
        master = netlist.instances[cell["name"]][0]
        kind = scan_description.cell_kind(netlist, cell["name"])
        if kind != cell["kind"]:
            return f"chain {index} position {position}: {cell['name']} is a {kind} ({master}), not a {cell['kind']}"
        timing = scan_description.timing(netlist, cell["name"], cache)
        for key in ("clock", "edge", "transparent", "gate", "gates"):
            if timing.get(key) != cell.get(key) and (key in timing or key in ("gate", "gates")):
                return (f"chain {index} position {position}: {cell['name']} has {key} {timing.get(key)} "
                        f"in the netlist, {cell.get(key)} in the description")

        if kind == "flop" and timing.get("edge") != "rise":
            return (f"chain {index} position {position}: flop {cell['name']} shifts on the {timing.get('edge')} "
                    f"of {timing['clock']}, and only a head retiming flop may")

        # a retiming flop shifts on the falling edge of the head's clock, whatever the description says
        if kind == "retime":
            head = cells[position + 1] if position + 1 < len(cells) else None
            head_timing = scan_description.timing(netlist, head["name"], cache) if head else {}
            inverter = scan_description.retime_inverter(netlist, cell["name"])
            if not scan_description.RETIME_MASTER.match(master):
                return f"chain {index} position {position}: retiming flop {cell['name']} is a {master}"
            if position != 0 or head is None or head["kind"] != "flop":
                return (f"chain {index} position {position}: retiming flop {cell['name']} is not directly "
                        f"ahead of the first flop")
            if timing["edge"] != "fall" or head_timing.get("edge") != "rise" \
                    or timing["clock"] != head_timing.get("clock"):
                return (f"chain {index} position {position}: retiming flop {cell['name']} takes the "
                        f"{timing['edge']} of {timing['clock']}, its head {head['name']} the "
                        f"{head_timing.get('edge')} of {head_timing.get('clock')}")
            if inverter != cell["inverter"]:
                return (f"chain {index} position {position}: retiming flop {cell['name']} is clocked through "
                        f"{inverter or 'no inverter'} in the netlist, {cell['inverter']} in the description")
        previous = cell["name"]
        following = scan_description.successors(netlist, cell["name"])
    if following:
        return f"chain {index} continues in the netlist behind {previous} to {following[0][0]}"
    source, inverted = scan_description.scan_out_source(netlist, chain["scan_out"])
    if (source, inverted) != (cells[-1]["name"] if cells else None, chain["scan_out_inverted"]):
        return (f"chain {index}: {chain['scan_out']} is driven from {source}"
                f"{' inverted' if inverted else ''}, the description ends at {previous}"
                f"{' inverted' if chain['scan_out_inverted'] else ''}")
    flops = sum(cell["kind"] == "flop" for cell in cells)
    latches = sum(cell["kind"] == "lockup" for cell in cells)
    retimes = sum(cell["kind"] == "retime" for cell in cells)
    if (chain["length"], chain["lockup_latches"], chain["retiming_flops"], chain["scan_cells"]) \
            != (flops, latches, retimes, flops + retimes):
        return (f"chain {index} lists {flops} flops, {latches} lockup latches, {retimes} retiming flops and "
                f"{flops + retimes} scan cells, but gives {chain['length']}, {chain['lockup_latches']}, "
                f"{chain['retiming_flops']} and {chain['scan_cells']}")
    if chain["shift_cycles"] != scan_description.shift_cycles(cells):
        return (f"chain {index} gives {chain['shift_cycles']} shift cycles, its cells take "
                f"{scan_description.shift_cycles(cells)}")
    return None


def check_description(netlist, chains):
    cache = {}
    differences = []
    for chain in chains:
        try:
            difference = chain_difference(netlist, chain, cache)
        except (gatesim.CheckError, KeyError) as error:
            difference = f"chain {chain['chain']}: {error}"
        if difference:
            differences.append(difference)
    listed = [cell["name"] for chain in chains for cell in chain["cells"]]
    if len(set(listed)) != len(listed):
        differences.append(f"{len(listed) - len(set(listed))} cells stand on more than one place of the description")
    missing = set(netlist.of_master(scan_description.SCAN_FLOP.pattern)) - set(listed)
    if missing:
        differences.append(f"{len(missing)} scan flops of the netlist are on no chain of the description, "
                           f"for example {sorted(missing)[0]}")
    return differences


# differences from the record written at stitching
def compare_record(path, chains):
    try:
        with open(path) as handle:
            record = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    except (OSError, ValueError, KeyError) as error:
        raise gatesim.CheckError(f"chain record {path} is unreadable ({error})")
    differences = []
    for chain in chains:
        index = chain["chain"]
        entry = record.get(index, {})
        described = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        listed = [cell["name"] for cell in entry.get("cells", []) if cell["kind"] == "flop"]
        if entry.get("length") != len(described):
            differences.append(f"chain {index} has {len(described)} flops in the netlist, "
                               f"{entry.get('length')} in the record")
        elif listed != described:
            differences.append(f"chain {index} holds its flops in another order than the record")
        if entry.get("lockup_latches") != chain["lockup_latches"]:
            differences.append(f"chain {index} has {chain['lockup_latches']} lockup latches in the netlist, "
                               f"{entry.get('lockup_latches')} in the record")
        described = [cell["name"] for cell in chain["cells"] if cell["kind"] == "retime"]
        listed = [cell["name"] for cell in entry.get("cells", []) if cell["kind"] == "retime"]
        if listed != described:
            differences.append(f"chain {index} has the retiming flops {', '.join(described) or 'none'} in the "
                               f"netlist, {', '.join(listed) or 'none'} in the record")
    return differences


# A tester cycle is (pulsed clocks, scan_en, scan inputs, input delay in ns).
class Sequence:
    def __init__(self, generator):
        self.generator = generator
        self.cycles = []

    def add(self, pulses, enable, delay):
        self.cycles.append((pulses, enable, self.generator.getrandbits(CHAIN_COUNT), delay))
        return len(self.cycles) - 1

    # scan_en rises in a cycle without a pulse, then the shift pulses follow
    def shift(self, count, delay):
        start = self.add(0, 1, delay)
        for _ in range(count):
            self.add(ALL_CLOCKS, 1, delay)
        return start

    # scan_en falls in a cycle without a pulse, then the capture cycle
    def capture(self, clocks, delay):
        self.add(0, 0, delay)
        self.add(sum(PULSE[clock] for clock in clocks), 0, delay)

    def bit(self, cycle, position):
        return (self.cycles[cycle][2] >> position) & 1

    def set_bit(self, cycle, position, value):
        pulses, enable, bits, delay = self.cycles[cycle]
        bits = bits & ~(1 << position) | (value << position)
        self.cycles[cycle] = (pulses, enable, bits, delay)

    def write(self, path):
        with open(path, "w") as handle:
            for pulses, enable, bits, delay in self.cycles:
                handle.write(f"{delay << 16 | pulses << 9 | enable << 8 | bits:06x}\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift, load, capture and unload through every chain of a "
                                                 "netlist, as its scan description gives them")
    parser.add_argument("netlist")
    parser.add_argument("--description",
                        help="scan description of the netlist, by default scan_description.json beside it")
    parser.add_argument("--chains",
                        help="chain record of the stitching, by default scan_chains.json beside the netlist")
    parser.add_argument("--work", default=os.path.join(gatesim.ROOT, "build", "gate", "scan"))
    parser.add_argument("--bits", type=int, default=128, help="bits of the continuous shift compared on each chain")
    parser.add_argument("--shift-cycles", type=int,
                        help="shift pulses of each load and unload, by default the description's longest")
    parser.add_argument("--input-delay", type=int, default=16,
                        help="ns from the rising edge to the input change, 0 to 16")
    parser.add_argument("--patterns", type=int, default=2,
                        help="patterns loaded and unloaded, captured by tck and without a pulse in turn")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    folder = os.path.dirname(os.path.abspath(arguments.netlist))
    description_path = arguments.description or os.path.join(folder, "scan_description.json")
    record = arguments.chains or os.path.join(folder, "scan_chains.json")

    if not 0 <= arguments.input_delay <= 16 or arguments.patterns < 1:
        gatesim.finish(NAME, False, f"an input delay of {arguments.input_delay} ns and {arguments.patterns} "
                                    f"patterns cannot be run")
    delay = arguments.input_delay

    try:
        netlist = gatesim.Netlist(arguments.netlist)
        chains = load_description(description_path)

        # the netlist must hold exactly the described chains before any shift is simulated
        mismatches = check_description(netlist, chains)
        for mismatch in mismatches:
            print(f"{NAME}: {mismatch}")
        if mismatches:
            raise gatesim.CheckError(f"the netlist differs from the scan description {description_path} "
                                     f"in {len(mismatches)} places; first: {mismatches[0]}")

        lengths = [chain["length"] for chain in chains]
        latches = [chain["lockup_latches"] for chain in chains]
        retimed = [chain["retiming_flops"] for chain in chains]
        flush = [scan_description.flush_delay(chain["cells"]) for chain in chains]
        inversions = [(sum(cell["inverted"] for cell in chain["cells"]) + chain["scan_out_inverted"]) % 2
                      for chain in chains]
        inputs = [bit_of(chain["scan_in"], "smp_data") for chain in chains]
        outputs = [bit_of(chain["scan_out"], "scan_out") for chain in chains]
        for chain in chains:
            head = ", retimed at its head" if chain["retiming_flops"] else ""
            print(f"{NAME}: chain {chain['chain']} matches the description, {chain['length']} flops and "
                  f"{chain['lockup_latches']} lockup latches{head}, {chain['shift_cycles']} shift cycles"
                  f"{', inverted' if inversions[chain['chain']] else ''}")
        differences = compare_record(record, chains) if os.path.isfile(record) else None
        if differences is None:
            print(f"{NAME}: no chain record at {record}, checked against the description alone")
        for difference in differences or []:
            print(f"{NAME}: {difference}")

        longest = max(chain["shift_cycles"] for chain in chains)
        shift = arguments.shift_cycles or longest
        if shift < longest:
            short = ", ".join(str(chain["chain"]) for chain in chains if chain["shift_cycles"] > shift)
            print(f"{NAME}: loads take {shift} shift cycles, fewer than the {longest} that chains {short} need")

        vvp = gatesim.build(NAME, arguments.work, netlist, "scan_tb.v")

        # The last pulses of the continuous shift load the first pattern. Every pattern is
        # then captured, by tck alone or without a pulse in turn, and unloaded while the
        # next is loaded.
        sequence = Sequence(random.Random(arguments.seed))
        for _ in range(max(max(flush) + arguments.bits, shift + 1)):
            sequence.add(ALL_CLOCKS, 1, delay)
        flush_cycles = len(sequence.cycles)
        patterns = [{"start": flush_cycles - shift - 1}]
        for number in range(arguments.patterns):
            patterns[-1]["clocks"] = ["tck"] if number % 2 == 0 else []
            sequence.capture(patterns[-1]["clocks"], delay)
            patterns.append({"start": sequence.shift(shift, delay)})
        unload = patterns.pop()["start"]

        # A retiming flop holds the bit of the last falling edge, so the bit of the cycle that raises
        # scan_en is set against it. A lost first bit then always shows as a wrong flop.
        for start in [pattern["start"] for pattern in patterns[1:]] + [unload]:
            last = max(cycle for cycle in range(start) if sequence.cycles[cycle][0] & PULSE["core_clk"])
            for index, chain in enumerate(chains):
                if chain["retiming_flops"]:
                    sequence.set_bit(start, inputs[index], 1 - sequence.bit(last, inputs[index]))

        cycles = len(sequence.cycles)
        stimulus_file = os.path.join(arguments.work, "stimulus.hex")
        response_file = os.path.join(arguments.work, "response.txt")
        sequence.write(stimulus_file)
        if os.path.exists(response_file):
            os.remove(response_file)

        # a full load and unload of the chip takes about four minutes
        gatesim.simulate(NAME, arguments.work, vvp,
                         [f"+cycles={cycles}", f"+stimulus={stimulus_file}", f"+response={response_file}"],
                         timeout=1800)
        with open(response_file) as handle:
            response = [line.strip() for line in handle if line.strip()]
        if len(response) != cycles:
            raise gatesim.CheckError(f"{len(response)} of {cycles} output samples written")
    except gatesim.CheckError as error:
        gatesim.finish(NAME, False, str(error))

    def output(cycle, index):
        return response[cycle][CHAIN_COUNT - 1 - outputs[index]]

    # continuous shift: the scan output read in cycle t carries the bit applied in cycle t - latency
    failures = []
    failed = set()
    for index, (length, latency) in enumerate(zip(lengths, flush)):
        seen = [output(cycle, index) for cycle in range(flush_cycles)]
        expected = [str(sequence.bit(cycle, inputs[index]) ^ inversions[index]) for cycle in range(flush_cycles)]
        wrong = sum(seen[cycle] != expected[cycle - latency] for cycle in range(latency, flush_cycles))
        if wrong:
            matches = [offset for offset in range(flush_cycles - arguments.bits + 1)
                       if seen[offset:] == expected[:flush_cycles - offset]]
            found = f"the output is the input {matches[0]} cycles later" if matches else "no latency matches"
            unknown = sum(bit not in "01" for bit in seen[latency:])
            failures.append(f"chain {index} ({length} flops): {wrong} of {flush_cycles - latency} bits of the "
                            f"continuous shift wrong, {unknown} unknown, {found}")
            failed.add(index)
            print(f"{NAME}: {failures[-1]}")
        else:
            print(f"{NAME}: chain {index} shifts {flush_cycles - latency} bits through {length} flops, "
                  f"out after exactly {latency} cycles")

    # Load, capture and unload. The cell at position p of L takes the bit of the cycle of
    # pulse S - p behind a retiming flop and of the cycle before it otherwise, and is read
    # L - 1 - p cycles after the next load starts. The retiming flop carries no test bit,
    # and tck flops take their functional D at a tck capture, so neither is compared there.
    compared = 0
    kept = 0
    tck_captured = 0
    for number, pattern in enumerate(patterns):
        following = patterns[number + 1]["start"] if number + 1 < len(patterns) else unload
        for index, chain in enumerate(chains):
            cells = [cell for cell in chain["cells"] if cell["kind"] != "lockup"]
            late = 1 if cells and cells[0]["kind"] == "retime" else 0
            wrong = []
            for position, cell in enumerate(cells):
                if cell["kind"] != "flop":
                    continue
                loaded = sequence.bit(pattern["start"] + shift - position - 1 + late, inputs[index])
                seen = output(following + len(cells) - 1 - position, index)
                if cell["clock"] in pattern["clocks"]:
                    tck_captured += 1
                    kept += seen == str(loaded ^ inversions[index])
                    continue
                compared += 1
                if seen != str(loaded ^ inversions[index]):
                    wrong.append((position, cell, loaded, seen))
            if wrong:
                position, cell, loaded, seen = wrong[0]
                capture = " and ".join(pattern["clocks"]) or "no pulse"
                failures.append(f"chain {index}, pattern {number + 1} (capture by {capture}): {len(wrong)} flops "
                                f"unload another value than they were loaded with, first {cell['name']} at "
                                f"position {position}, loaded {loaded ^ inversions[index]} at the scan output, "
                                f"unloaded {seen}")
                failed.add(index)
                print(f"{NAME}: {failures[-1]}")
    captures = ", ".join(" and ".join(pattern["clocks"]) or "no pulse" for pattern in patterns)
    print(f"{NAME}: {len(patterns)} patterns loaded and unloaded in {shift} shift cycles each, inputs {delay} ns "
          f"after the rising edge (captures: {captures}), {compared} flop values compared; {kept} of "
          f"{tck_captured} tck flop values kept at the tck captures, not judged")

    figure = (f"{CHAIN_COUNT - len(failed)} of {CHAIN_COUNT} chains shift, load and unload correctly, "
              f"{min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all, {sum(latches)} lockup latches, "
              f"{sum(retimed)} head retiming flops), {shift} shift cycles a load, {cycles} tester cycles, "
              f"as described in {os.path.basename(description_path)}")
    if differences:
        figure += f"; {len(differences)} chains differ from the record"
    failures = (differences or []) + failures
    gatesim.finish(NAME, not failures, figure if not failures else figure + "; first: " + failures[0])


if __name__ == "__main__":
    main()
