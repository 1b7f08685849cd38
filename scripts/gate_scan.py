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
CHAIN_KEYS = ("chain", "scan_in", "scan_out", "length", "lockup_latches", "retiming_flops", "shift_cycles",
              "scan_out_inverted", "cells")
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
        for key in ("clock", "edge", "transparent"):
            if key in timing and timing[key] != cell.get(key):
                return (f"chain {index} position {position}: {cell['name']} has {key} {timing[key]} "
                        f"in the netlist, {cell.get(key)} in the description")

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
    if (chain["length"], chain["lockup_latches"], chain["retiming_flops"]) != (flops, latches, retimes):
        return (f"chain {index} lists {flops} flops, {latches} lockup latches and {retimes} retiming flops, "
                f"but gives {chain['length']}, {chain['lockup_latches']} and {chain['retiming_flops']}")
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


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist, as its scan "
                                                 "description gives them")
    parser.add_argument("netlist")
    parser.add_argument("--description",
                        help="scan description of the netlist, by default scan_description.json beside it")
    parser.add_argument("--chains",
                        help="chain record of the stitching, by default scan_chains.json beside the netlist")
    parser.add_argument("--work", default=os.path.join(gatesim.ROOT, "build", "gate", "scan"))
    parser.add_argument("--bits", type=int, default=512, help="pattern bits compared on each chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    folder = os.path.dirname(os.path.abspath(arguments.netlist))
    description_path = arguments.description or os.path.join(folder, "scan_description.json")
    record = arguments.chains or os.path.join(folder, "scan_chains.json")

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
        retimed = [sum(cell["kind"] == "retime" for cell in chain["cells"]) for chain in chains]
        delays = [chain["shift_cycles"] for chain in chains]
        inversions = [(sum(cell["inverted"] for cell in chain["cells"]) + chain["scan_out_inverted"]) % 2
                      for chain in chains]
        inputs = [bit_of(chain["scan_in"], "smp_data") for chain in chains]
        outputs = [bit_of(chain["scan_out"], "scan_out") for chain in chains]
        for chain in chains:
            head = ", retimed at its head" if retimed[chain["chain"]] else ""
            print(f"{NAME}: chain {chain['chain']} matches the description, {chain['length']} flops and "
                  f"{chain['lockup_latches']} lockup latches{head}, {chain['shift_cycles']} shift cycles"
                  f"{', inverted' if inversions[chain['chain']] else ''}")
        differences = compare_record(record, chains) if os.path.isfile(record) else None
        if differences is None:
            print(f"{NAME}: no chain record at {record}, checked against the description alone")
        for difference in differences or []:
            print(f"{NAME}: {difference}")

        vvp = gatesim.build(NAME, arguments.work, netlist, "scan_tb.v")

        # one pseudo-random bit a cycle on each scan input
        cycles = max(delays) + arguments.bits
        generator = random.Random(arguments.seed)
        stimulus = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
        stimulus_file = os.path.join(arguments.work, "stimulus.hex")
        response_file = os.path.join(arguments.work, "response.txt")
        with open(stimulus_file, "w") as handle:
            for bits in stimulus:
                handle.write(f"{sum(bit << index for index, bit in enumerate(bits)):02x}\n")
        if os.path.exists(response_file):
            os.remove(response_file)

        gatesim.simulate(NAME, arguments.work, vvp,
                         [f"+cycles={cycles}", f"+stimulus={stimulus_file}", f"+response={response_file}"])
        with open(response_file) as handle:
            response = [line.strip() for line in handle if line.strip()]
        if len(response) != cycles:
            raise gatesim.CheckError(f"{len(response)} of {cycles} output samples written")
    except gatesim.CheckError as error:
        gatesim.finish(NAME, False, str(error))

    # the scan output read before edge t carries the bit shifted in before edge t - delay
    failures = []
    for index, (length, delay) in enumerate(zip(lengths, delays)):
        output = [line[CHAIN_COUNT - 1 - outputs[index]] for line in response]
        expected = [str(bits[inputs[index]] ^ inversions[index]) for bits in stimulus]
        wrong = sum(output[cycle] != expected[cycle - delay] for cycle in range(delay, cycles))
        if wrong:
            matches = [shift for shift in range(cycles - arguments.bits + 1)
                       if output[shift:] == expected[:cycles - shift]]
            seen = f"the output is the input {matches[0]} cycles later" if matches else "no delay matches"
            unknown = sum(bit not in "01" for bit in output[delay:])
            failures.append(f"chain {index} ({length} flops): {wrong} of {cycles - delay} bits wrong, "
                            f"{unknown} unknown, {seen}")
            print(f"{NAME}: {failures[-1]}")
        else:
            print(f"{NAME}: chain {index} shifts {cycles - delay} bits through {length} flops, "
                  f"out after exactly {delay} cycles")

    figure = (f"{CHAIN_COUNT - len(failures)} of {CHAIN_COUNT} chains shift correctly, "
              f"{min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all, {sum(latches)} lockup latches, "
              f"{sum(retimed)} head retiming flops), "
              f"{cycles} shift cycles, as described in {os.path.basename(description_path)}")
    if differences:
        figure += f"; {len(differences)} chains differ from the record"
    failures = (differences or []) + failures
    gatesim.finish(NAME, not failures, figure if not failures else figure + "; first: " + failures[0])


if __name__ == "__main__":
    main()
