#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re

import gatesim
import scan_description

NAME = "check_scan_enable"
MACRO_OUTPUTS = {"A_DOUT": "A_CLK", "B_DOUT": "B_CLK"}
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ]+$")


# buffers between an SCE pin and the scan_en pad, or the reason it is not reached that way
def enable_depth(netlist, net, source, memo):
    path = []
    while True:
        if net in memo:
            result = memo[net]
            break
        if net == source:
            result = (0, None)
            break
        if CONSTANT.match(net):
            result = (None, f"it is tied to {net}")
            break
        if net not in netlist.drivers:
            result = (None, f"net {net} is driven by nothing")
            break
        name, _ = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if not scan_description.is_buffer(master):
            result = (None, f"it passes {name} ({master})")
            break
        if len(path) > 256:
            result = (None, f"net {net} is more than 256 buffers from scan_en")
            break
        path.append(net)
        net = pins["A"][0]
    depth, reason = result
    for distance, step in enumerate(reversed(path), 1):
        memo[step] = (None if depth is None else depth + distance, reason)
    return memo[path[0]] if path else result


# clock domains of the registers in the combinational fan-in of a net; ports and ties bring none
class FanIn:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.clock_cache = {}
        self.memo = {}

    def source(self, net):
        if CONSTANT.match(net):
            return frozenset()
        if net not in self.netlist.drivers:
            raise gatesim.CheckError(f"net {net} in a D fan-in is driven by nothing")
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.instances[name]
        if scan_description.FLOP.match(master) or scan_description.LATCH.match(master):
            clock = self.clocks.get(name)
            if clock is None:
                clock = scan_description.timing(self.netlist, name, self.clock_cache)["clock"]
            return frozenset([clock])
        if scan_description.CLOCK_GATE.match(master):
            return frozenset([scan_description.trace_clock(self.netlist, pins["CLK"][0], self.clock_cache)[0]])
        if master.startswith("RM_IHPSG13"):
            clock_pin = MACRO_OUTPUTS.get(pin)
            if clock_pin is None:
                raise gatesim.CheckError(f"{name} drives {net} from {pin}, whose clock is not known")
            return frozenset([scan_description.trace_clock(self.netlist, pins[clock_pin][0], self.clock_cache)[0]])
        if master.startswith("sg13g2_IOPad") or TIE.match(master):
            return frozenset()
        return None

    def inputs(self, net):
        name, _ = self.netlist.drivers[net]
        pins = self.netlist.instances[name][1]
        return [input_net for pin, nets in pins.items() if pin not in gatesim.OUTPUT_PINS for input_net in nets]

    def domains(self, net):
        if net in self.memo:
            return self.memo[net]
        open_nets = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            if expanded:
                self.memo[current] = frozenset().union(*(self.memo[input_net] for input_net in self.inputs(current)))
                open_nets.discard(current)
                continue
            found = self.source(current)
            if found is not None:
                self.memo[current] = found
                continue
            pending = [input_net for input_net in self.inputs(current) if input_net not in self.memo]
            loop = [input_net for input_net in pending if input_net in open_nets]
            if loop:
                raise gatesim.CheckError(f"combinational loop through net {loop[0]}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((input_net, False) for input_net in pending)
        return self.memo[net]


def load_clocks(path):
    try:
        with open(gatesim.need(path, "scan description")) as handle:
            description = json.load(handle)
        clocks = {cell["name"]: cell["clock"] for chain in description["chains"] for cell in chain["cells"]}
        clocks.update((entry["name"], entry["clock"]) for entry in description["off_chain"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise gatesim.CheckError(f"scan description {path} is unreadable ({error!r})")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="scan enable reaches every SCE pin through buffers only, "
                                                 "and D pins that see another clock domain")
    parser.add_argument("netlist")
    parser.add_argument("--description", help="scan description, by default scan_description.json beside the netlist")
    parser.add_argument("--list", help="file for the flops whose D pin sees another domain, printed if not given")
    arguments = parser.parse_args()
    description = arguments.description or os.path.join(os.path.dirname(os.path.abspath(arguments.netlist)),
                                                         "scan_description.json")

    try:
        netlist = gatesim.Netlist(arguments.netlist)
        clocks = load_clocks(description)
        scan_en = netlist.pad_net("scan_en")
        if not netlist.instances[netlist.drivers[scan_en][0]][0].startswith("sg13g2_IOPadIn"):
            raise gatesim.CheckError(f"net {scan_en} is not driven by the scan_en input pad")

        # The kit's scan flops take SCD while SCE is high. With SCE reached from scan_en through
        # buffers alone, scan_en = 1 makes every scan flop shift, whatever its D pin holds.
        # a scan flop or clock gate without a net on SCE fails too, so does a gate cell with no SCE pin
        memo = {}
        enabled = [name for name, (master, pins) in sorted(netlist.instances.items())
                   if "SCE" in pins or scan_description.SCAN_FLOP.match(master)
                   or scan_description.CLOCK_GATE.match(master)]
        flops = [name for name in enabled if scan_description.SCAN_FLOP.match(netlist.instances[name][0])]
        gates = [name for name in enabled if scan_description.CLOCK_GATE.match(netlist.instances[name][0])]
        others = sorted(set(enabled) - set(flops) - set(gates))
        if others:
            raise gatesim.CheckError(f"{len(others)} cells with an SCE pin are no scan flop or clock gate, "
                                     f"for example {others[0]}")
        depths = []
        failures = []
        for name in enabled:
            nets = netlist.instances[name][1].get("SCE", [])
            if len(nets) != 1:
                failures.append(f"{name} ({netlist.instances[name][0]}) has no net on SCE")
                continue
            depth, reason = enable_depth(netlist, nets[0], scan_en, memo)
            if depth is None:
                failures.append(f"{name} SCE is not driven from scan_en through buffers only: {reason}")
            else:
                depths.append(depth)
        for failure in failures[:20]:
            print(f"{NAME}: {failure}")
        if failures:
            raise gatesim.CheckError(f"{len(failures)} of {len(enabled)} SCE pins are not driven from scan_en "
                                     f"through buffers only; first: {failures[0]}")
        print(f"{NAME}: {len(enabled)} SCE pins ({len(flops)} scan flops, {len(gates)} clock gates) driven from "
              f"scan_en through {min(depths)} to {max(depths)} buffers and nothing else")

        # scan flops whose D pin sees a register of another clock
        missing = [name for name in flops if name not in clocks]
        if missing:
            raise gatesim.CheckError(f"{len(missing)} scan flops are not in the scan description {description}, "
                                     f"for example {missing[0]}")
        fan_in = FanIn(netlist, clocks)
        crossing = []
        for name in flops:
            nets = netlist.instances[name][1].get("D", [])
            if len(nets) != 1:
                raise gatesim.CheckError(f"{name} D is open")
            foreign = sorted(fan_in.domains(nets[0]) - {clocks[name]})
            if foreign:
                crossing.append((name, clocks[name], foreign))
    except gatesim.CheckError as error:
        gatesim.finish(NAME, False, str(error))

    pairs = collections.Counter((source, clock) for _, clock, foreign in crossing for source in foreign)
    print(f"{NAME}: {len(crossing)} scan flops see another clock domain at D")
    for (source, clock), count in sorted(pairs.items()):
        print(f"{NAME}:   {source} to {clock}: {count}")
    lines = [f"{name}  {clock}  from {' '.join(foreign)}" for name, clock, foreign in crossing]
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        print(f"{NAME}: list written to {arguments.list}")
    else:
        for line in lines:
            print(f"{NAME}:   {line}")
    gatesim.finish(NAME, True, f"every one of {len(enabled)} SCE pins is driven from scan_en through buffers only; "
                               f"{len(crossing)} of {len(flops)} scan flops see another clock domain at D")


if __name__ == "__main__":
    main()
