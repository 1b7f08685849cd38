#!/usr/bin/env python3
import argparse
import json
import sys


class ChainError(Exception):
    pass


def read_insertions(path):
    insertions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=2)
            if len(words) != 3 or not words[0].isdigit() or words[1] not in ("after", "flop"):
                raise ChainError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            chain, kind, name = int(words[0]), words[1], words[2].strip()
            entry = insertions.setdefault(chain, {"after": None, "flops": []})
            if kind == "after":
                if entry["after"] is not None:
                    raise ChainError(f"{path}:{number}: chain {chain} has a second insertion point")
                entry["after"] = name
            else:
                if entry["after"] is None:
                    raise ChainError(f"{path}:{number}: flop before the insertion point of chain {chain}")
                entry["flops"].append(name)
    return insertions


def insert(chains, insertions, clock):
    known = {cell["name"] for chain in chains["chains"] for cell in chain["cells"]}
    for chain in chains["chains"]:
        entry = insertions.pop(chain["chain"], None)
        if entry is None:
            continue
        names = [cell["name"] for cell in chain["cells"]]
        if entry["after"] not in names:
            raise ChainError(f"chain {chain['chain']} has no cell {entry['after']}")
        for name in entry["flops"]:
            if name in known:
                raise ChainError(f"{name} is already on a chain")
            known.add(name)
        position = names.index(entry["after"]) + 1
        chain["cells"][position:position] = [{"name": name, "kind": "flop", "clock": clock, "edge": "rise"}
                                             for name in entry["flops"]]
        chain["length"] = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
    if insertions:
        raise ChainError(f"insertions into chains that do not exist: {sorted(insertions)}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chains of the start database with the flops that an ECO "
                                                 "stitched in")
    parser.add_argument("chains", help="scan_chains.json of the start database")
    parser.add_argument("insertions", help="lines 'CHAIN after NAME' and 'CHAIN flop NAME', in chain order")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.chains) as handle:
            chains = json.load(handle)
        chains = insert(chains, read_insertions(arguments.insertions), arguments.clock)
    except (ChainError, OSError, ValueError) as error:
        print(f"rev2_chains: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        json.dump(chains, handle, indent=1)
    lengths = [chain["length"] for chain in chains["chains"]]
    print(f"rev2_chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
