#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
CLOCKS = ("core_clk", "smp_clk", "tck")
DELAY_CORNERS = ("slow", "fast")


def config_value(name):
    # the flow's own configuration, read by make so that its variables expand as in the flow
    makefile = f"include {ROOT}/flow/config.mk\nprint:\n\t@echo $({name})\n"
    run = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-",
                          f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"PLATFORM_DIR={PLATFORM_DIR}", "print"],
                         input=makefile, capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0:
        raise RuntimeError(f"flow/config.mk could not be read for {name}: {run.stderr.strip()}")
    return run.stdout.split()


def run_corner(corner, libraries, arguments, table):
    log_path = os.path.join(arguments.out, f"clock_{corner}.log")
    environment = dict(os.environ, CLOCK_LIBS=" ".join(libraries),
                       CLOCK_DATABASE=os.path.abspath(arguments.database),
                       CLOCK_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                       CLOCK_SDC=os.path.abspath(arguments.sdc), CLOCK_PLATFORM=PLATFORM_DIR,
                       CLOCK_OUT=os.path.abspath(table))
    command = ["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
               os.path.join(ROOT, "flow", "clock_report.tcl")]
    with open(log_path, "w") as log:
        run = subprocess.run(command, env=environment, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        return f"openroad exited with {run.returncode} at the {corner} corner, see {log_path}"
    with open(log_path) as log:
        for line in log:
            if line.startswith("[ERROR") or line.startswith("Error"):
                return f"{line.strip()} at the {corner} corner"
    return None


def read_sinks(table):
    clocks = []
    sinks = []
    unclocked = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 2:
                clocks.append(fields[1])
            elif fields[0] == "sink" and len(fields) == 7:
                pin, kind, clock, gated, arrival, slew = fields[1:]
                sinks.append({"pin": pin, "kind": kind, "clock": clock, "gated": gated,
                              "arrival": float(arrival), "slew": float(slew)})
            elif fields[0] == "unclocked" and len(fields) == 3:
                unclocked.append(fields[1])
            else:
                raise ValueError(f"unparsed line in {table}: {line.strip()}")
    return clocks, sinks, unclocked


def groups(clocks, sinks):
    # every clock's registers, split by whether a clock gate is above them, then its macros
    found = []
    for clock in clocks:
        own = [sink for sink in sinks if sink["clock"] == clock]
        registers = [sink for sink in own if sink["kind"] == "register"]
        found.append((clock, "registers", registers))
        found.append((clock, "gated registers", [sink for sink in registers if sink["gated"]]))
        found.append((clock, "ungated registers", [sink for sink in registers if not sink["gated"]]))
        found.append((clock, "macros", [sink for sink in own if sink["kind"] == "macro"]))
    return found


def gates(clocks, sinks):
    # the sinks of each clock gate, by the gate nearest above them
    found = []
    for clock in clocks:
        own = [sink for sink in sinks if sink["clock"] == clock and sink["gated"]]
        for gate in sorted({sink["gated"] for sink in own}):
            found.append((clock, gate, [sink for sink in own if sink["gated"] == gate]))
    return found


def summary(members):
    earliest = min(members, key=lambda sink: sink["arrival"])
    latest = max(members, key=lambda sink: sink["arrival"])
    slowest = max(members, key=lambda sink: sink["slew"])
    return {"sinks": len(members), "min_ns": earliest["arrival"], "max_ns": latest["arrival"],
            "skew_ns": latest["arrival"] - earliest["arrival"], "worst_slew_ns": slowest["slew"],
            "earliest_pin": earliest["pin"], "latest_pin": latest["pin"], "worst_slew_pin": slowest["pin"]}


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay, skew and sink slew per clock and corner")
    parser.add_argument("database")
    parser.add_argument("--spef", help="parasitics; without it they are estimated from placement")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "clock_report"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    problems = []
    for path in (arguments.database, arguments.spef, arguments.sdc):
        if path and not os.path.isfile(path):
            problems.append(f"no file at {path}")
    corners = {}
    try:
        for corner in DELAY_CORNERS + ("typ",):
            corners[corner] = config_value(f"{corner.upper()}_LIB_FILES")
    except RuntimeError as error:
        problems.append(str(error))
    for corner in DELAY_CORNERS:
        if not corners.get(corner):
            problems.append(f"{corner.upper()}_LIB_FILES is empty in flow/config.mk")
    for libraries in corners.values():
        problems += [f"no Liberty at {library}" for library in libraries if not os.path.isfile(library)]
    if problems:
        for problem in problems:
            print(f"clock_report: cannot run: {problem}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    rows = []
    gate_rows = []
    lines = []
    for corner, libraries in corners.items():
        if not libraries:
            lines.append(f"{corner}: TYP_LIB_FILES is not set in flow/config.mk, so the typical corner is not reported")
            continue
        table = os.path.join(arguments.out, f"clock_{corner}.tsv")
        if os.path.exists(table):
            os.remove(table)
        failure = run_corner(corner, libraries, arguments, table)
        if failure is None and not os.path.isfile(table):
            failure = f"no sink table from the {corner} corner"
        if failure is None:
            try:
                clocks, sinks, unclocked = read_sinks(table)
            except ValueError as error:
                failure = str(error)
        if failure is not None:
            problems.append(failure)
            continue
        for clock in CLOCKS:
            if clock not in clocks:
                problems.append(f"{clock} is not defined by {arguments.sdc} at the {corner} corner")
        if unclocked:
            lines.append(f"{corner}: {len(unclocked)} clock pins see no clock, first {unclocked[0]}")
        for clock, group, members in groups(clocks, sinks):
            if not members:
                if group == "registers":
                    problems.append(f"{clock} reaches no register at the {corner} corner")
                continue
            rows.append({"clock": clock, "group": group, "corner": corner, **summary(members)})
        for clock, gate, members in gates(clocks, sinks):
            gate_rows.append({"clock": clock, "gate": gate, "corner": corner, **summary(members)})

    # delay corners
    header = f"{'clock':9} {'group':34} {'corner':6} {'sinks':>6} {'min ns':>7} {'max ns':>7} {'skew ns':>7} {'slew ns':>7}"
    text = [f"Clock arrivals at the sinks of {arguments.database}",
            f"with {arguments.sdc} and parasitics from {arguments.spef or 'placement (estimated)'}.",
            "Each sink's arrival is the late arrival of its clock's rising edge, without the OCV derates.",
            "Skew is max minus min, and slew the worst at a sink of the group. Gated registers have a",
            "clock gate above them, and each gate's own sinks are listed in clock_gates.txt.", "", header]
    keys = []
    for row in rows:
        if (row["clock"], row["group"]) not in keys:
            keys.append((row["clock"], row["group"]))
    for key in keys:
        for row in rows:
            if (row["clock"], row["group"]) == key and row["corner"] in DELAY_CORNERS:
                text.append(f"{row['clock']:9} {row['group']:34} {row['corner']:6} {row['sinks']:6d} "
                            f"{row['min_ns']:7.3f} {row['max_ns']:7.3f} {row['skew_ns']:7.3f} "
                            f"{row['worst_slew_ns']:7.3f}")

    # typical corner slew
    typical = [row for row in rows if row["corner"] == "typ"]
    if typical:
        text += ["", "Worst clock slew at a sink, typical corner", f"{'clock':9} {'group':34} {'slew ns':>7}  pin"]
        for row in typical:
            text.append(f"{row['clock']:9} {row['group']:34} {row['worst_slew_ns']:7.3f}  {row['worst_slew_pin']}")
    text += [""] + lines if lines else []

    # every gate's sinks, delay corners, with the worst slew at the typical corner
    typical_slew = {(row["clock"], row["gate"]): row["worst_slew_ns"] for row in gate_rows if row["corner"] == "typ"}
    gate_text = [f"Clock arrivals at the sinks of each clock gate of {arguments.database}, as in clock_report.txt.",
                 "Typ slew is the worst slew at a sink of the gate at the typical corner.", "",
                 f"{'clock':9} {'gate':50} {'corner':6} {'sinks':>6} {'min ns':>7} {'max ns':>7} {'skew ns':>7} "
                 f"{'slew ns':>7} {'typ slew':>8}"]
    for row in gate_rows:
        if row["corner"] in DELAY_CORNERS:
            typical = typical_slew.get((row["clock"], row["gate"]))
            gate_text.append(f"{row['clock']:9} {row['gate']:50} {row['corner']:6} {row['sinks']:6d} "
                             f"{row['min_ns']:7.3f} {row['max_ns']:7.3f} {row['skew_ns']:7.3f} "
                             f"{row['worst_slew_ns']:7.3f} {'' if typical is None else f'{typical:8.3f}':>8}")
    gate_fields = ["clock", "gate", "corner", "sinks", "min_ns", "max_ns", "skew_ns", "worst_slew_ns",
                   "earliest_pin", "latest_pin", "worst_slew_pin"]
    with open(os.path.join(arguments.out, "clock_gates.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=gate_fields)
        writer.writeheader()
        for row in gate_rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    with open(os.path.join(arguments.out, "clock_gates.txt"), "w") as handle:
        handle.write("\n".join(gate_text) + "\n")
    gate_count = {}
    for row in gate_rows:
        if row["corner"] == DELAY_CORNERS[0]:
            gate_count[row["clock"]] = gate_count.get(row["clock"], 0) + 1
    text += [""] + [f"{clock}: {count} clock gates, see clock_gates.txt" for clock, count in gate_count.items()]

    with open(os.path.join(arguments.out, "clock_report.csv"), "w", newline="") as handle:
        fields = ["clock", "group", "corner", "sinks", "min_ns", "max_ns", "skew_ns", "worst_slew_ns",
                  "earliest_pin", "latest_pin", "worst_slew_pin"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    with open(os.path.join(arguments.out, "clock_report.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))

    for problem in problems:
        print(f"clock_report: cannot report: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
