#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DESIGN = "geneseo_trk"
# The views' file and library names. Revision 2's views take the name geneseo_trk_rev2, so
# that no view of one revision can be taken for the other's; the top cell keeps its name.
VIEW_NAME = DESIGN
MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "fast")

# The board times the chip from its pins in func, and the tester in shift. Capture launches
# and captures between the chip's own flops while the tester holds every pin, and mbist runs
# behind the TAP, whose pins keep the constraints of func, so its model would be func's.
MODEL_MODES = ("func", "shift")

# chain and MBIST descriptions, kept with the test structures
SCAN_DESCRIPTION, MBIST_DESCRIPTION = "scripts/scan_description.py", "doc/mbist.rst"
# at most this many of one job's warnings are listed
LISTED = 5

FLOW_SETTINGS = ("SLOW_LIB_FILES", "FAST_LIB_FILES", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "RCX_RULES")

GDS_READER = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for top in layout.top_cells():
    box = top.dbbox()
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"handoff: gds top {top.name} size {box.width():.3f} {box.height():.3f} "
          f"instances {top.child_instances()} shapes {shapes}")
    children = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()})
    print(f"handoff: gds seal ring {[name for name in children if 'sealring' in name]}")
    print(f"handoff: gds fill {[name for name in children if '_FILL' in name]}")
"""


def views():
    prefix = "" if VIEW_NAME == DESIGN else f"{VIEW_NAME}_"
    found = {"gds": f"{VIEW_NAME}.gds", "netlist": f"{VIEW_NAME}.v", "netlist with supplies": f"{VIEW_NAME}.pg.v",
             "lef": f"{VIEW_NAME}.lef", "scan chains": f"{prefix}scan_description.json",
             "scan chain table": f"{prefix}scan_description.txt", "mbist": f"{prefix}mbist.rst"}
    for corner in CORNERS:
        found[f"spef {corner}"] = f"{VIEW_NAME}_{corner}.spef"
        for mode in MODEL_MODES:
            found[f"liberty {mode} {corner}"] = f"{VIEW_NAME}_{mode}_{corner}.lib"
    for mode in MODES:
        found[f"sdc {mode}"] = f"{VIEW_NAME}_{mode}.sdc"
    return found


def flow_settings(work):
    # the kit views and rules as the flow's own configuration gives them
    command = ["make", "--no-print-directory", "-s", "-C", FLOW_HOME, f"DESIGN_CONFIG={ROOT}/flow/config.mk",
               f"WORK_HOME={work}"] + [f"print-{name}" for name in FLOW_SETTINGS]
    run = subprocess.run(command, capture_output=True, text=True)
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in FLOW_SETTINGS:
            settings[name] = value.split()
    missing = [name for name in FLOW_SETTINGS if not settings.get(name)]
    if run.returncode != 0 or missing:
        raise RuntimeError(f"the flow gives no {' '.join(missing) or 'settings'}: {run.stderr.strip()}")
    return settings


class Job:
    def __init__(self, name, view, command=None, action=None, environment=None, inputs=(), outputs=(),
                 needs=(), parse=None):
        self.name = name
        self.view = view
        self.command = command
        self.action = action
        self.environment = environment or {}
        self.inputs = inputs
        self.outputs = outputs
        self.needs = needs
        self.parse = parse
        self.failures = []
        self.facts = {}
        self.seconds = 0.0


def file_problem(path):
    if not os.path.isfile(path):
        return "is missing"
    if os.path.getsize(path) == 0:
        return "is empty"
    return None


def openroad(script):
    return ["openroad", "-no_init", "-threads", "1", "-exit", os.path.join(FLOW, script)]


def sta(script):
    return ["sta", "-no_init", "-no_splash", "-exit", os.path.join(FLOW, script)]


def run_job(job, out):
    for path in job.inputs:
        problem = file_problem(path)
        if problem:
            job.failures.append(f"not run, {os.path.basename(path)} {problem}")
    if job.failures:
        return job

    # a view left from an earlier run must not stand in for one that was not written
    for path in job.outputs:
        if os.path.exists(path):
            os.remove(path)
    start = time.monotonic()
    log = ""
    try:
        if job.action:
            log = job.action() or ""
        else:
            environment = dict(os.environ, **{key: " ".join(value) if isinstance(value, (list, tuple)) else value
                                              for key, value in job.environment.items()})
            run = subprocess.run(job.command, env=environment, cwd=out, capture_output=True, text=True)
            log = run.stdout + run.stderr
            if run.returncode != 0:
                job.failures.append(f"{os.path.basename(job.command[0])} exited with {run.returncode}")
    except Exception as error:
        job.failures.append(f"cannot run: {error}")
    job.seconds = time.monotonic() - start
    with open(os.path.join(out, "logs", re.sub(r"\W+", "_", job.name) + ".log"), "w") as handle:
        handle.write(log)

    warnings = [line.strip() for line in log.splitlines() if re.match(r"(\[?(WARNING|ERROR)|Warning|Error)\b", line)]
    job.failures += warnings[:LISTED]
    if len(warnings) > LISTED:
        job.failures.append(f"{len(warnings) - LISTED} more warnings and errors in the log")
    for path in job.outputs:
        problem = file_problem(path)
        if problem:
            job.failures.append(f"{os.path.basename(path)} {problem}")
    if job.parse and not job.failures:
        try:
            job.parse(job, log)
        except (AttributeError, ValueError) as error:
            job.failures.append(f"unparsed read-back: {error}")
    return job


def run_all(jobs, threads, out):
    done = {}
    pending = list(jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        running = {}
        while pending or running:
            for job in list(pending):
                if any(need not in done for need in job.needs):
                    continue
                pending.remove(job)
                failed = [need for need in job.needs if done[need].failures]
                if failed:
                    job.failures.append(f"not run, {', '.join(failed)} failed")
                    done[job.name] = job
                    continue
                running[pool.submit(run_job, job, out)] = job
            if not running:
                for job in pending:
                    job.failures.append(f"not run, it waits for {', '.join(job.needs)}")
                    done[job.name] = job
                break
            finished, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                job = running.pop(future)
                done[job.name] = job
    return done


# read-backs

def words(log, pattern):
    match = re.search(pattern, log, re.M)
    if not match:
        raise ValueError(f"no line matching '{pattern}'")
    return match.groups()


def name_list(text):
    # a Tcl list of names, where bus bits come in braces
    return sorted(braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text))


def parse_gds(job, log):
    tops = re.findall(r"^handoff: gds top (\S+) size (\S+) (\S+) instances (\d+) shapes (\d+)", log, re.M)
    if [top[0] for top in tops] != [DESIGN]:
        raise ValueError(f"top cells {[top[0] for top in tops]}, not {DESIGN} alone")
    name, width, height, instances, shapes = tops[0]
    if float(width) <= 0.0 or float(height) <= 0.0 or int(instances) + int(shapes) == 0:
        raise ValueError(f"top cell {name} is empty")
    seal_ring = words(log, r"^handoff: gds seal ring \[(.*)\]$")[0]
    fill = words(log, r"^handoff: gds fill \[(.*)\]$")[0]
    if not seal_ring or not fill:
        raise ValueError(f"top cell {name} holds {'no seal ring' if not seal_ring else 'no fill'}")
    job.facts["result"] = (f"top {name}, {float(width):.2f} x {float(height):.2f} um, {instances} instances, "
                           f"seal ring {seal_ring}, {fill.count(',') + 1} fill cells")


def parse_lef(job, log):
    macros = re.findall(r"^handoff: lef macro (\S+) class (\S+) size (\S+) (\S+) pins (\d+) \{(.*)\}$", log, re.M)
    if [macro[0] for macro in macros] != [DESIGN]:
        raise ValueError(f"macros {[macro[0] for macro in macros]}, not {DESIGN} alone")
    name, kind, width, height, count, pins = macros[0]
    job.facts["pins"] = name_list(pins)
    if int(count) == 0 or float(width) <= 0.0:
        raise ValueError(f"macro {name} has {count} pins and width {width}")
    job.facts["result"] = f"macro {name} {kind}, {float(width):g} x {float(height):g} um, {count} pins"


def parse_model(job, log):
    cells = re.findall(r"^handoff: liberty cell (\S+) arcs (\d+) pins (\d+) \{(.*)\}$", log, re.M)
    if [cell[0] for cell in cells] != [DESIGN]:
        raise ValueError(f"cells {[cell[0] for cell in cells]}, not {DESIGN} alone")
    name, arcs, count, pins = cells[0]
    if int(arcs) == 0:
        raise ValueError(f"cell {name} has no timing arc")
    pins = name_list(pins)
    # a bus is listed beside its bits
    job.facts["pins"] = [pin for pin in pins if not any(other.startswith(pin + "[") for other in pins)]
    job.facts["result"] = f"cell {name}, {arcs} arcs, {len(job.facts['pins'])} pins"


def parse_supplied_netlist(job, log):
    instances, count, ports = words(log, r"^handoff: instances (\d+) ports (\d+) \{(.*)\}$")
    job.facts["instances"] = int(instances)
    job.facts["pins"] = name_list(ports)
    unconnected = int(words(log, r"^handoff: instances without supply (\d+)$")[0])
    if unconnected:
        raise ValueError(f"{unconnected} instances without a VDD or VSS connection")
    job.facts["result"] = f"{instances} instances, {count} ports, every instance on VDD and VSS"


def parse_timing(job, log):
    instances, _ = words(log, r"^handoff: instances (\d+) ports (\d+)$")
    job.facts["instances"] = int(instances)
    setup = float(words(log, r"^worst slack max (\S+)$")[0])
    hold = float(words(log, r"^worst slack min (\S+)$")[0])
    annotation = words(log, r"^handoff: nets (\d+) unannotated drivers (\d+) \(without load (\d+), port at pad (\d+)\)"
                            r" +partially annotated (\d+)$")
    nets, unannotated, unloaded, bonded, partial = map(int, annotation)
    for line in re.findall(r"^handoff: (unannotated net of .*|partially annotated net of .*|unannotated driver .*)$",
                           log, re.M)[:10]:
        job.failures.append(line)
    if unannotated != unloaded + bonded or partial:
        job.failures.append(f"{unannotated - unloaded - bonded} nets unannotated, {partial} partially")
    job.facts["result"] = (f"setup {setup:.3f} ns, hold {hold:.3f} ns; {nets} nets, every loaded net annotated "
                           f"({unloaded} drivers without load, {bonded} ports at their pads)")


def copy(source, target):
    shutil.copyfile(source, target)
    return ""


def writers(out, results, settings, manual):
    view = {name: os.path.join(out, file) for name, file in views().items()}
    libraries = {"slow": settings["SLOW_LIB_FILES"], "fast": settings["FAST_LIB_FILES"]}
    database = os.path.join(results, "6_final.odb")
    jobs = []

    # layout, netlists and abstract
    source_gds = os.path.join(results, "6_final.gds")
    jobs.append(Job("write gds", "gds", action=lambda: copy(source_gds, view["gds"]),
                    inputs=[source_gds], outputs=[view["gds"]]))
    jobs.append(Job("write netlists and lef", "netlist", command=openroad("handoff_views.tcl"), inputs=[database],
                    environment={"HANDOFF_DATABASE": database, "HANDOFF_DIR": out},
                    outputs=[view["netlist"], view["netlist with supplies"], view["lef"]]))

    # The platform's rules hold a single process corner, so the fast SPEF is a copy of
    # the slow one. Integration sees the same wiring at both corners.
    jobs.append(Job("write spef slow", "spef slow", command=openroad("handoff_spef.tcl"), inputs=[database],
                    environment={"HANDOFF_DATABASE": database, "HANDOFF_CORNER": "slow",
                                 "HANDOFF_RCX_RULES": settings["RCX_RULES"], "HANDOFF_SPEF": view["spef slow"]},
                    outputs=[view["spef slow"]]))
    jobs.append(Job("write spef fast", "spef fast", needs=["write spef slow"], outputs=[view["spef fast"]],
                    action=lambda: copy(view["spef slow"], view["spef fast"])))

    # constraints as the sign-off reads them, flattened on the final netlist
    for mode in MODES:
        jobs.append(Job(f"write sdc {mode}", f"sdc {mode}", command=sta("handoff_sdc.tcl"),
                        needs=["write netlists and lef"], outputs=[view[f"sdc {mode}"]],
                        environment={"HANDOFF_LIBERTY": libraries["slow"], "HANDOFF_NETLIST": view["netlist"],
                                     "HANDOFF_DESIGN": DESIGN,
                                     "HANDOFF_SDC": os.path.join(ROOT, "constraints", f"{mode}.sdc"),
                                     "HANDOFF_FLAT_SDC": view[f"sdc {mode}"]}))

    # Each corner's models come from a session with only that corner's Liberty: with both
    # corners loaded, write_timing_model gives the fast model the slow delays.
    for corner in CORNERS:
        for mode in MODEL_MODES:
            name = f"liberty {mode} {corner}"
            jobs.append(Job(f"write {name}", name, command=openroad("handoff_liberty.tcl"),
                            needs=[f"write spef {corner}"], outputs=[view[name]],
                            environment={"HANDOFF_LIBERTY": libraries[corner], "HANDOFF_DATABASE": database,
                                         "HANDOFF_SPEF": view[f"spef {corner}"],
                                         "HANDOFF_SDC": os.path.join(ROOT, "constraints", f"{mode}.sdc"),
                                         "HANDOFF_LIBRARY": f"{VIEW_NAME}_{mode}_{corner}", "HANDOFF_MODEL": view[name]}))

    # descriptions of the test structures
    scan_script = os.path.join(ROOT, SCAN_DESCRIPTION)
    jobs.append(Job("write scan chains", "scan chains", needs=["write netlists and lef"],
                    command=[sys.executable, scan_script, view["netlist"], "--output", view["scan chains"]],
                    inputs=[scan_script], outputs=[view["scan chains"], view["scan chain table"]]))
    mbist_document = os.path.abspath(manual)
    jobs.append(Job("write mbist", "mbist", inputs=[mbist_document], outputs=[view["mbist"]],
                    action=lambda: copy(mbist_document, view["mbist"])))
    return jobs


def readers(out, settings, check_only):
    view = {name: os.path.join(out, file) for name, file in views().items()}
    libraries = {"slow": settings["SLOW_LIB_FILES"], "fast": settings["FAST_LIB_FILES"]}
    kit_lefs = settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]

    def after(*names):
        return () if check_only else names

    python = os.environ.get("PYTHON_EXE") or sys.executable
    jobs = [Job("read gds", "gds", command=[python, "-c", GDS_READER, view["gds"]], inputs=[view["gds"]],
                needs=after("write gds"), parse=parse_gds)]
    jobs.append(Job("read lef", "lef", command=openroad("handoff_abstract.tcl"), inputs=[view["lef"]],
                    needs=after("write netlists and lef"), parse=parse_lef,
                    environment={"HANDOFF_TECH_LEF": settings["TECH_LEF"], "HANDOFF_LEF": view["lef"]}))
    jobs.append(Job("read netlist with supplies", "netlist with supplies", command=openroad("handoff_netlist.tcl"),
                    inputs=[view["netlist with supplies"]], needs=after("write netlists and lef"),
                    parse=parse_supplied_netlist,
                    environment={"HANDOFF_LEFS": kit_lefs, "HANDOFF_NETLIST": view["netlist with supplies"],
                                 "HANDOFF_DESIGN": DESIGN}))
    for corner in CORNERS:
        for mode in MODEL_MODES:
            name = f"liberty {mode} {corner}"
            jobs.append(Job(f"read {name}", name, command=sta("handoff_model.tcl"), inputs=[view[name]],
                            needs=after(f"write {name}"), parse=parse_model, environment={"HANDOFF_MODEL": view[name]}))
        for mode in MODES:
            jobs.append(Job(f"read timing {mode} {corner}", f"spef {corner} with sdc {mode}",
                            command=sta("handoff_check.tcl"), parse=parse_timing,
                            inputs=[view["netlist"], view[f"spef {corner}"], view[f"sdc {mode}"]],
                            needs=after(f"write spef {corner}", f"write sdc {mode}"),
                            environment={"HANDOFF_LIBERTY": libraries[corner], "HANDOFF_NETLIST": view["netlist"],
                                         "HANDOFF_DESIGN": DESIGN, "HANDOFF_SPEF": view[f"spef {corner}"],
                                         "HANDOFF_SDC": view[f"sdc {mode}"]}))
    return jobs


def cross_checks(done):
    # the pins and instances that the views give must agree
    failures = []
    lef = done.get("read lef")
    supplied = done.get("read netlist with supplies")
    if lef and supplied and not lef.failures and not supplied.failures:
        if lef.facts["pins"] != supplied.facts["pins"]:
            failures.append(("lef", f"pins differ from the netlist's ports: "
                                    f"{sorted(set(lef.facts['pins']) ^ set(supplied.facts['pins']))}"))
        for job in done.values():
            if job.name.startswith("read liberty") and not job.failures and job.facts["pins"] != lef.facts["pins"]:
                failures.append((job.view, f"pins differ from the LEF's: "
                                           f"{sorted(set(job.facts['pins']) ^ set(lef.facts['pins']))}"))
            if job.name.startswith("read timing") and not job.failures \
                    and job.facts["instances"] != supplied.facts["instances"]:
                failures.append(("netlist", f"{job.facts['instances']} instances, "
                                            f"{supplied.facts['instances']} with supplies"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="hand-off views of the routed chip, each read back once")
    parser.add_argument("out", help="folder for the views")
    parser.add_argument("--results", help="the flow's results folder with 6_final.odb and 6_final.gds")
    parser.add_argument("--check-only", action="store_true", help="read back the views already in the folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--name", default=DESIGN, help="name of the views' files and libraries")
    parser.add_argument("--manual", default=os.path.join(ROOT, MBIST_DESCRIPTION),
                        help="the self-test manual that goes with the views")
    arguments = parser.parse_args()
    global VIEW_NAME
    VIEW_NAME = arguments.name
    if not arguments.check_only and not arguments.results:
        parser.error("--results is needed to build the views")

    out = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    try:
        settings = flow_settings(os.path.join(out, "logs"))
    except RuntimeError as error:
        print(f"handoff: FAIL flow settings: {error}")
        return 1

    jobs = [] if arguments.check_only else writers(out, os.path.abspath(arguments.results), settings, arguments.manual)
    jobs += readers(out, settings, arguments.check_only)
    done = run_all(jobs, arguments.threads, out)

    print(f"handoff: {'job':36} {'seconds':>8}  result")
    for job in jobs:
        job = done[job.name]
        result = "FAIL" if job.failures else job.facts.get("result", "written")
        print(f"handoff: {job.name:36} {job.seconds:8.1f}  {result}")

    failures = [(job.view, failure) for job in done.values() for failure in job.failures]
    failures += cross_checks(done)
    for name, file in views().items():
        problem = file_problem(os.path.join(out, file))
        if problem:
            failures.append((name, f"{file} {problem}"))
    for view, failure in failures:
        print(f"handoff: FAIL {view}: {failure}")
    if failures:
        print(f"handoff: FAIL, {len({view for view, _ in failures})} views failed")
        return 1
    print(f"handoff: PASS, {len(views())} views in {out}, each read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
