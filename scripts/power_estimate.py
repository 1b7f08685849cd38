import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "power_estimate.tcl")
GROUPS_TCL = os.path.join(ROOT, "scripts", "power_groups.tcl")
BENCH = os.path.join(ROOT, "tb", "geneseo_trk_tb.sv")
SDC = os.path.join(ROOT, "constraints", "func.sdc")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
TYPICAL = [os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
           os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
TYPICAL_MACROS = [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in MACROS]

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")

# Verilator's tracing fails to build on this bench, so each net's transitions and
# time high are counted here. A value counts once time has moved on, so that steps
# within one instant make no transition, as in the sign-off's gate simulation.
COUNTER = r"""#include "verilated.h"
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <string>

static struct Word { uint64_t settled, latest, time; uint64_t toggles[64]; double high[64], since[64]; } words[WORDS];

static double nanoseconds(uint64_t time) {
    return time * std::pow(10.0, 9 + Verilated::threadContextp()->timeprecision());
}
static void settle(Word& word) {
    const double time = nanoseconds(word.time);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        word.toggles[bit] += time > 0;
        if (word.settled >> bit & 1) word.high[bit] += time - word.since[bit];
        word.since[bit] = time;
    }
    word.settled = word.latest;
}
extern "C" void power_sample(int index, unsigned long long value) {
    Word& word = words[index];
    if (value == word.latest) return;
    if (Verilated::time() != word.time) settle(word);
    word.latest = value;
    word.time = Verilated::time();
}
extern "C" void power_finish() {
    const std::string name = "power_counts=";
    const std::string found = Verilated::commandArgsPlusMatch(name.c_str());
    if (found.size() <= name.size() + 1) return;
    FILE* file = fopen(found.substr(name.size() + 1).c_str(), "w");
    if (!file) return;
    const double end = nanoseconds(Verilated::time());
    fprintf(file, "%.4f\n", end);
    for (Word& word : words) {
        settle(word);
        for (int bit = 0; bit < 64; bit++) {
            const double high = word.high[bit] + ((word.settled >> bit & 1) ? end - word.since[bit] : 0.0);
            fprintf(file, "%" PRIu64 " %.4f\n", word.toggles[bit], high);
        }
    }
    fclose(file);
}
"""

SAMPLING = """
import "DPI-C" function void power_sample(input int index, input longint unsigned value);
import "DPI-C" function void power_finish();
final power_finish();
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", re.S)


class EstimateError(Exception):
    pass


def need(path, what):
    if not path or not os.path.isfile(path):
        raise EstimateError(f"{what} {path} is missing")
    return path


def run(command, log, cwd=None, timeout=3600, environment=None):
    started = time.time()
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise EstimateError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text, time.time() - started


# A block of a Liberty group: its name's argument and its text, at each cell.
def groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{{", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match[1].strip(), text[match.end():index - 1]


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
    return match[1].strip() if match else None


# a Liberty function as a Verilog expression
def expression(function):
    if re.search(r"\)\s*'", function):
        raise EstimateError(f"cannot read the Liberty function {function}")
    text = re.sub(r"\b(\w+)\s*'", r"~\1", function)
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


# an asynchronous pin's edge list and condition
def trigger(condition):
    match = re.fullmatch(r"\s*(\w+)\s*'\s*|\s*!\s*(\w+)\s*|\s*(\w+)\s*", condition)
    if not match:
        raise EstimateError(f"cannot read the asynchronous condition {condition}")
    return f"negedge {match[1] or match[2]}" if match[1] or match[2] else f"posedge {match[3]}"


# Each cell of the kit's Liberty as Verilog without delays: flops on nonblocking
# assignments and the clock gate as a latch inside the cell, as the sign-off's gate
# simulation has them, so that Verilator orders gated clocks ahead of their flops.
def cell_library(work):
    with open(need(TYPICAL[0], "cell Liberty")) as handle:
        text = handle.read()
    modules = []
    for cell, body in groups(text, "cell"):
        # a scan cell's test view repeats its pins and flop
        for _, view in list(groups(body, "test_cell")):
            body = body.replace(view, "")
        pins = [(name, attribute(pin, "direction"), attribute(pin, "function"), attribute(pin, "three_state"))
                for name, pin in groups(body, "pin")]
        ports = [f"{'output' if direction == 'output' else 'input'} wire {name}" for name, direction, _, _ in pins
                 if direction in ("input", "output")]
        lines = [f"module {cell}({', '.join(ports)});"]
        for kind in ("ff", "latch"):
            for _, group in groups(body, kind):
                clear, preset = attribute(group, "clear"), attribute(group, "preset")
                lines.append("  logic IQ; wire IQN = ~IQ;")
                if kind == "ff":
                    edges = [f"posedge {attribute(group, 'clocked_on')}"] + [trigger(item) for item in (clear, preset) if item]
                    steps = []
                    if clear:
                        steps.append(f"if ({expression(clear)}) IQ <= 1'b0;")
                    if preset:
                        steps.append(f"if ({expression(preset)}) IQ <= 1'b1;")
                    steps.append(f"IQ <= {expression(attribute(group, 'next_state'))};")
                    lines.append(f"  always @({' or '.join(edges)}) {' else '.join(steps)}")
                else:
                    steps = []
                    if clear:
                        steps.append(f"if ({expression(clear)}) IQ = 1'b0;")
                    if preset:
                        steps.append(f"if ({expression(preset)}) IQ = 1'b1;")
                    steps.append(f"if ({expression(attribute(group, 'enable'))}) IQ = {expression(attribute(group, 'data_in'))};")
                    lines.append(f"  always_latch {' else '.join(steps)}")
        if "statetable" in body:
            # clock gate: the enable, or the test enable, held while the clock is high
            inputs = [name for name, direction, _, _ in pins if direction == "input" and name != "CLK"]
            lines.append(f"  logic IQ; always_latch if (~CLK) IQ = {' | '.join(inputs)};")
        for name, direction, function, tristate in pins:
            if direction != "output":
                continue
            if function is None and "statetable" in body:
                function = "CLK*IQ"
            if function is None:
                raise EstimateError(f"{cell}/{name} has no function in {TYPICAL[0]}")
            value = expression(function)
            if tristate:
                value = f"({expression(tristate)}) ? 1'bz : {value}"
            lines.append(f"  assign {name} = {value};")
        lines.append("endmodule")
        modules.append("\n".join(lines))
    if not any("always @(posedge CLK" in module for module in modules):
        raise EstimateError(f"no flop found in {TYPICAL[0]}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(modules) + "\n")
    return path


# the pads' inout pin as the direction in which each pad drives it, since the
# bench's input ports cannot be driven from inside
def pad_library(work):
    with open(need(PADS, "pad model")) as handle:
        text = handle.read()
    parts = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, part in enumerate(parts):
        name = re.match(r"module\s+(\w+)", part)
        if name and re.fullmatch(r"sg13g2_IOPadIn", name[1]):
            parts[index] = re.sub(r"^(\s*)inout(\s+pad\s*;)", r"\1input\2", part, flags=re.M)
        elif name and re.fullmatch(r"sg13g2_IOPad(Tri)?Out\w+", name[1]):
            parts[index] = re.sub(r"^(\s*)inout(\s+pad\s*;)", r"\1output\2", part, flags=re.M)
    path = os.path.join(work, "pads.v")
    with open(path, "w") as handle:
        handle.write("".join(parts))
    return path


def models(work, netlist):
    with open(netlist) as handle:
        masters = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M))
    files = [cell_library(work), pad_library(work)]
    cores = set()
    for master in sorted(masters):
        files.append(need(os.path.join(SRAM, master + ".v"), "memory model"))
        cores.add(SRAM_CORES[master[:13]])
    files += [need(os.path.join(SRAM, core), "memory model") for core in sorted(cores)]
    return files


def workload():
    with open(need(os.path.join(ROOT, "design.json"), "design description")) as handle:
        design = json.load(handle)
    plusargs = design["bench"]["plusargs"]
    if isinstance(plusargs, dict):
        name = next((key for key in plusargs if "workload" in key), next(iter(plusargs)))
        args = plusargs[name]
    else:
        args = next((entry for entry in plusargs if "workload" in entry), plusargs[0])
        name = args
    period = design["clocks"][0]["period_ns"]
    return name, args.split() + [f"+period_ns={period}"]


def write_netlist(database, work):
    netlist = os.path.join(work, "netlist_full.v")
    script = os.path.join(work, "netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    code, text, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "netlist.log"))
    if code != 0 or not os.path.isfile(netlist):
        raise EstimateError(f"openroad could not write the netlist of {database}, see {work}/netlist.log")
    # bond pads are metal openings with no function, on the ports themselves
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"^\s*bondpad_\w+\s+[^;]*;\s*$", "", text, flags=re.M)
    simulated = os.path.join(work, "netlist.v")
    with open(simulated, "w") as handle:
        handle.write(text)
    return simulated


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit for part in text[1:-1].split(",") for bit in bits(part)]
    return [text] if text else []


# each instance's pins and the net on each bit, from the netlist that openroad wrote
def connections(netlist):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+geneseo_trk\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise EstimateError(f"{netlist} holds no module geneseo_trk")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module[1], re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports |= {f"{port}[{bit}]": port for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports[port] = port
    instances = []
    for master, name, body in INSTANCE.findall(module[1]):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, value in PIN.findall(body):
            nets = bits(value)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                width = len(nets)
                pins |= {f"{pin}[{width - 1 - index}]": net for index, net in enumerate(nets)}
        instances.append((master, name.strip().lstrip("\\"), pins))
    return text, ports, instances


# the netlist with every net sampled into the counter
def sampled(netlist, work):
    text, ports, instances = connections(netlist)
    nets = sorted({net for _, _, pins in instances for net in pins.values() if not re.match(r"\d+'b", net)} | set(ports))
    lines = [SAMPLING]
    for at in range(0, len(nets), 64):
        group = ", ".join(f"{net} " if net.startswith("\\") else net for net in reversed(nets[at:at + 64]))
        lines.append(f"always_comb power_sample({at // 64}, 64'({{{group}}}));")
    end = text.rindex("endmodule")
    path = os.path.join(work, "netlist_sampled.v")
    with open(path, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    counter = os.path.join(work, "count.cpp")
    with open(counter, "w") as handle:
        handle.write(COUNTER.replace("WORDS", str(max(1, (len(nets) + 63) // 64))))
    return path, counter, nets, ports, instances


def saif_name(name):
    return re.sub(r"([()\s\\])", r"\\\1", name)


# the counts as SAIF, every cell pin under its instance, in picoseconds
def write_saif(path, counts, nets, ports, instances):
    with open(counts) as handle:
        length, *rows = handle.read().splitlines()
    length = float(length)
    if length <= 0:
        raise EstimateError("the simulation ran for no time")
    activity = {"1'b0": (0, 0.0), "1'b1": (0, length)}
    for net, row in zip(nets, rows):
        toggles, high = row.split()
        activity[net.lstrip("\\").strip()] = (int(toggles), min(length, float(high)))

    def entry(pin, net):
        toggles, high = activity[net.lstrip("\\").strip()]
        low = max(0.0, length - high)
        return f"    ({saif_name(pin)} (T0 {low * 1000:.0f}) (T1 {high * 1000:.0f}) (TX 0) (TC {toggles}))"

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "geneseo_trk")', '(DIVIDER / )',
             '(TIMESCALE 1 ps)', f'(DURATION {length * 1000:.0f})', '(INSTANCE geneseo_trk_tb', ' (INSTANCE dut', '  (NET']
    lines += [entry(port, port) for port in ports]
    lines.append("  )")
    for master, name, pins in instances:
        if not pins:
            continue
        lines += [f"  (INSTANCE {saif_name(name)}", "   (NET"]
        lines += [entry(pin, net) for pin, net in pins.items()]
        lines += ["   )", "  )"]
    lines += [" )", ")", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return length


def simulate(netlist, work, threads, seed):
    source, counter, nets, ports, instances = sampled(netlist, work)
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "geneseo_trk_tb", "--Mdir", objects, "-o", "bench", "-j", str(threads),
               "--output-groups", str(threads), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               f"-I{os.path.join(ROOT, 'tb')}", need(BENCH, "testbench"), source, *models(work, netlist), counter]
    code, text, build_seconds = run(command, os.path.join(work, "build.log"), timeout=3600)
    program = os.path.join(objects, "bench")
    if code != 0 or not os.path.isfile(program):
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise EstimateError(f"Verilator could not build the bench on the netlist ({'; '.join(errors[:2])}), "
                            f"see {work}/build.log")
    name, args = workload()
    counts = os.path.join(work, "counts.txt")
    if os.path.exists(counts):
        os.remove(counts)
    code, text, run_seconds = run([program, f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *args,
                                   f"+power_counts={counts}"], os.path.join(work, "sim.log"), cwd=ROOT, timeout=3600)
    reason = trouble(text, code)
    if reason:
        raise EstimateError(f"the workload run {name} fails on the netlist: {reason}, see {work}/sim.log")
    if not os.path.isfile(counts):
        raise EstimateError(f"the simulation wrote no activity to {counts}")
    saif = os.path.join(work, "activity.saif")
    length = write_saif(saif, counts, nets, ports, instances)
    return saif, name, length, build_seconds, run_seconds


# why a run is no pass, or None: its last line must be BENCH PASS, with no failure
def trouble(text, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()[1:]
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    stop = re.search(r"BENCH FAIL.*|%(?:Error|Fatal).*", text)
    if stop:
        return stop[0].strip()[:200]
    if code:
        return f"the bench exited with {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"the last line is {lines[-1]!r}, not BENCH PASS" if lines else "the bench printed no verdict"
    return None


def macro_libraries(work):
    # edge arcs of the macros' outputs taken as combinational, as the sign-off does,
    # so that activity behind their clocked outputs counts
    paths = []
    for index, path in enumerate(TYPICAL_MACROS):
        with open(need(path, "macro Liberty")) as handle:
            text = handle.read()
        copy = os.path.join(work, f"macro{index}.lib")
        with open(copy, "w") as handle:
            handle.write(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", text))
        paths.append(copy)
    return paths


def analyse(database, saif, work, clock, slew, minimum):
    cells = [need(path, "typical Liberty") for path in TYPICAL]
    environment = dict(os.environ, POWER_DATABASE=database, POWER_WORK=work, POWER_SDC=need(SDC, "mode constraints"),
                       POWER_LIBS=" ".join(cells + [need(path, "macro Liberty") for path in TYPICAL_MACROS]))
    code, text, _ = run(["openroad", "-no_init", "-no_splash", "-exit", need(GROUPS_TCL, "group script")],
                        os.path.join(work, "groups.log"), environment=environment)
    if code != 0 or "GROUPS DONE" not in text:
        raise EstimateError(f"openroad could not find the clock network, see {work}/groups.log")
    environment |= dict(POWER_SAIF=saif, POWER_LIBS=" ".join(cells + macro_libraries(work)),
                        POWER_GROUPS=os.path.join(work, "groups.tsv"), POWER_CLOCK_PINS=os.path.join(work, "clock_pins.txt"),
                        POWER_RC=need(os.path.join(PLATFORM, "setRC.tcl"), "platform wire RC"),
                        POWER_CLOCK=clock, POWER_IDEAL_SLEW=str(slew),
                        POWER_MIN_ANNOTATED=str(minimum))
    code, text, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", need(TCL, "power script")],
                              os.path.join(work, "power.log"), environment=environment)
    if code == 0 and "COVERAGE LOW" in text:
        pins = int(re.search(r"^PINS (\d+)$", text, re.M)[1])
        read = int(re.search(r"^ANNOTATED (\d+)$", text, re.M)[1])
        raise EstimateError(f"activity covers {100.0 * read / pins if pins else 0:.2f}% of {pins} pins "
                            f"({read} read from {saif}), under {minimum:g}%")
    if code != 0 or "POWER DONE" not in text:
        errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
        raise EstimateError(f"openroad power analysis failed ({'; '.join(errors[:2])}), see {work}/power.log")
    unknown = sorted(set(re.findall(r"^NO LIBERTY (\S+)$", text, re.M)))
    if unknown:
        raise EstimateError(f"the typical corner has no Liberty for {', '.join(unknown[:3])}, so their power is not known")
    return text, seconds


# u_core.g_lane[0].u_lane.x_reg -> u_core.g_lane[0].u_lane
def unit_of(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name.replace("\\", ""))
    if len(parts) <= 1:
        return "(top)"
    if parts[0] != "u_core" or len(parts) <= 2:
        return "(top)"
    # a generate copy is named by the unit inside it
    depth = 3 if re.match(r"g_\w+\[\d+\]$", parts[1]) and len(parts) > 3 else 2
    return ".".join(parts[:depth])


def summarise(text, work, minimum):
    pins = int(re.search(r"^PINS (\d+)$", text, re.M)[1])
    annotated = int(re.search(r"^ANNOTATED (\d+)$", text, re.M)[1])
    share = 100.0 * annotated / pins if pins else 0.0
    rows = []
    with open(os.path.join(work, "instances.tsv")) as handle:
        for line in handle.read().splitlines()[1:]:
            name, cell, group, internal, switching, leakage, total = line.split("\t")
            rows.append((name, cell, group, float(internal), float(switching), float(leakage), float(total)))
    groups = {group: sum(row[6] for row in rows if row[2] == group) for group in GROUPS}
    kinds = {kind: sum(row[index] for row in rows) for index, kind in ((3, "internal"), (4, "switching"), (5, "leakage"))}
    total = sum(row[6] for row in rows)
    wrong = [row[0] for row in rows if not 0 <= row[6] < 1.0]
    if wrong:
        raise EstimateError(f"the timer gave {len(wrong)} instances a power outside 0 to 1 W, such as {wrong[0]}")
    units = {}
    for row in rows:
        if row[2] == "sequential":
            entry = units.setdefault(unit_of(row[0]), [0, 0.0])
            entry[0] += 1
            entry[1] += row[6]
    clocks = {}
    for row in rows:
        if row[2] == "clock":
            entry = clocks.setdefault(unit_of(row[0]), [0, 0.0])
            entry[0] += 1
            entry[1] += row[6]
    return {"pins": pins, "annotated": annotated, "annotated_pct": share, "total_mw": total * 1e3,
            "groups_mw": {key: value * 1e3 for key, value in groups.items()},
            "kinds_mw": {key: value * 1e3 for key, value in kinds.items()},
            "flops": {unit: (count, watts * 1e3) for unit, (count, watts) in sorted(units.items())},
            "clock_cells": {unit: (count, watts * 1e3) for unit, (count, watts) in sorted(clocks.items())},
            "passed": share >= minimum}


def main():
    parser = argparse.ArgumentParser(description="workload power of a placed or clock-tree database, typical corner")
    parser.add_argument("database", help="an .odb from placement or clock-tree synthesis")
    parser.add_argument("--out", required=True, help="folder for the netlist, simulation, activity and reports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--clock", choices=("auto", "propagated", "ideal"), default="auto",
                        help="auto: propagated when the database has a clock tree, else ideal")
    parser.add_argument("--ideal-slew", type=float, default=0.035,
                        help="slew at each clock pin in ns, when the clock is ideal")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="share of pins that must have activity, %%")
    parser.add_argument("--saif", help="activity from an earlier run of this netlist, in place of the simulation")
    arguments = parser.parse_args()

    started = time.time()
    work = os.path.abspath(arguments.out)
    try:
        database = os.path.abspath(need(arguments.database, "database"))
        os.makedirs(work, exist_ok=True)
        netlist = write_netlist(database, work)
        if arguments.saif:
            saif, name, length = os.path.abspath(need(arguments.saif, "activity")), "given", None
            build_seconds = run_seconds = 0.0
        else:
            saif, name, length, build_seconds, run_seconds = simulate(netlist, work, arguments.threads, arguments.seed)
        text, power_seconds = analyse(database, saif, work, arguments.clock, arguments.ideal_slew,
                                      arguments.min_annotated)
        found = summarise(text, work, arguments.min_annotated)
    except EstimateError as error:
        print(f"power estimate: FAIL, {error}")
        return 1

    clock = re.search(r"^CLOCK MODE (\w+) (\d+)$", text, re.M)
    lines = [f"database {database}",
             f"workload {name}" + (f", {length:.0f} ns simulated" if length else ""),
             f"clock {clock[1]} ({clock[2]} clock-tree cells)",
             f"activity on {found['annotated']} of {found['pins']} pins ({found['annotated_pct']:.2f}%)",
             f"total {found['total_mw']:.2f} mW",
             "  ".join(f"{key} {value:.2f}" for key, value in found["kinds_mw"].items()) + "  (mW)",
             "", "group          mW"]
    lines += [f"{group:<14} {found['groups_mw'][group]:7.2f}" for group in GROUPS]
    lines += ["", f"{'flops by unit':<40} {'count':>6} {'mW':>8}"]
    lines += [f"{unit:<40} {count:6d} {watts:8.3f}" for unit, (count, watts) in found["flops"].items()]
    lines += ["", f"{'clock cells by unit':<40} {'count':>6} {'mW':>8}"]
    lines += [f"{unit:<40} {count:6d} {watts:8.3f}" for unit, (count, watts) in found["clock_cells"].items()]
    lines += ["", f"time: simulation build {build_seconds:.0f} s, run {run_seconds:.0f} s, power {power_seconds:.0f} s, "
              f"all {time.time() - started:.0f} s"]
    report = "\n".join(lines) + "\n"
    with open(os.path.join(work, "power_estimate.txt"), "w") as handle:
        handle.write(report)
    with open(os.path.join(work, "power_estimate.json"), "w") as handle:
        json.dump(found, handle, indent=1)
    print(report, end="")
    if not found["passed"]:
        print(f"power estimate: FAIL, activity covers {found['annotated_pct']:.2f}% of {found['pins']} pins, "
              f"under {arguments.min_annotated:g}%")
        return 1
    print(f"power estimate: PASS, {found['total_mw']:.2f} mW at the typical corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
