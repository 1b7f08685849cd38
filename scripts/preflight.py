#!/usr/bin/env python3
import argparse
import ast
import glob
import importlib.util
import os
import shutil
import subprocess
import sys
import tempfile

NAME = "preflight"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# tools of the flow, the project's own checks and the sign-off, with what needs them
TOOLS = {
    "make": "the flow",
    "yosys": "synthesis",
    "yosys-abc": "synthesis",
    "openroad": "the flow and the floorplan, IR and clock checks",
    "klayout": "the seal ring and the front-end fill",
    "time": "the flow's step timing",
    "sha256sum": "the stage stamps",
    "iverilog": "the gate-level simulations",
    "vvp": "the gate-level simulations",
    "verilator": "the sign-off's bench",
    "signoff": "the sign-off",
}

# scripts that python3 runs under make signoff; their top-level imports must load
PYTHON_SCRIPTS = ["scripts/check_floorplan.py", "scripts/ir_mbist.py", "scripts/scan_description.py",
                  "scripts/check_scan_enable.py", "scripts/gate_scan.py", "scripts/gate_xcheck.py",
                  "scripts/gate_mbist.py", "scripts/signoff_excerpt.py", "scripts/clock_report.py",
                  "tests/gate/*.py"]

# the unit pictures and the flow's own settings run under $PYTHON_EXE
KIT_PYTHON_MODULES = ["klayout.db", "klayout.lay", "yaml"]

KIT_FILES = ["ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
             "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v",
             "ihp-sg13g2/libs.ref/sg13g2_sram/verilog",
             "ihp-sg13g2/libs.ref/sg13g2_sram/lef",
             "ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py"]
FLOW_FILES = ["Makefile", "scripts/variables.mk", "platforms/ihp-sg13g2"]


# top-level imports of a script; those inside functions belong to openroad's or klayout's Python
def imports(path):
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    names = set()
    for node in tree.body:
        if isinstance(node, ast.Import):
            names.update(alias.name for alias in node.names)
        elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module:
            names.add(node.module)
    return names


# a script finds its neighbours, and the tests find scripts/ too
def importable(name, folder):
    saved = sys.path[:]
    sys.path[:0] = [folder, os.path.join(ROOT, "scripts")]
    try:
        return importlib.util.find_spec(name) is not None
    except (ImportError, ValueError):
        return False
    finally:
        sys.path[:] = saved


def run(command, timeout=60):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, stdin=subprocess.DEVNULL)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    return result.returncode, result.stdout + result.stderr


def check(arguments):
    missing = []

    for tool, use in TOOLS.items():
        if shutil.which(tool) is None:
            missing.append(f"{tool} is not on PATH ({use})")

    if shutil.which("yosys"):
        code, output = run(["yosys", "-p", "help read_slang"])
        if code != 0 or "No such command" in output:
            missing.append("yosys has no read_slang command (synthesis reads the RTL with it)")

    if shutil.which("openroad"):
        with tempfile.TemporaryDirectory() as folder:
            probe = os.path.join(folder, "odb_probe.py")
            with open(probe, "w") as handle:
                handle.write("import odb\nprint('odb loaded')\n")
            code, output = run(["openroad", "-python", "-no_splash", "-exit", probe])
        if code != 0 or "odb loaded" not in output:
            missing.append("openroad -python cannot import odb (the floorplan check and the unit pictures)")

    modules = {}
    for pattern in PYTHON_SCRIPTS:
        paths = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not paths:
            missing.append(f"{pattern} is missing")
        for path in paths:
            for name in imports(path):
                modules.setdefault(name, []).append(os.path.relpath(path, ROOT))
    for name, users in sorted(modules.items()):
        folders = sorted({os.path.dirname(os.path.join(ROOT, user)) for user in users})
        if not any(importable(name, folder) for folder in folders):
            missing.append(f"Python module {name} is missing from {sys.executable} (imported by {users[0]}); "
                           f"{sys.executable} -m pip install {name}")

    kit_python = arguments.python_exe
    if not kit_python:
        missing.append("PYTHON_EXE is not set (the Python with klayout that the flow and the unit pictures run)")
    elif shutil.which(kit_python) is None:
        missing.append(f"PYTHON_EXE {kit_python} is no executable")
    else:
        for name in KIT_PYTHON_MODULES:
            code, _ = run([kit_python, "-c", f"import {name}"])
            if code != 0:
                missing.append(f"Python module {name} is missing from PYTHON_EXE {kit_python}")

    for variable, folder, files in (("PDK_ROOT", arguments.pdk_root, KIT_FILES),
                                    ("FLOW_HOME", arguments.flow_home, FLOW_FILES)):
        if not folder:
            missing.append(f"{variable} is not set")
        elif not os.path.isdir(folder):
            missing.append(f"{variable} {folder} is no folder")
        else:
            missing += [f"{variable} has no {name}" for name in files if not os.path.exists(os.path.join(folder, name))]

    if shutil.which("signoff"):
        code, output = run(["signoff", "validate", arguments.config])
        if code != 0:
            lines = [line for line in output.splitlines() if line.strip()]
            missing.append(f"signoff cannot read {arguments.config}: {lines[-1] if lines else f'exit {code}'}")
    return missing, len(modules)


def main():
    parser = argparse.ArgumentParser(description="every tool, Python module, kit and flow folder that the flow "
                                                 "and make signoff use, before either starts")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--python-exe", default=os.environ.get("PYTHON_EXE", ""))
    parser.add_argument("--config", default="signoff/geneseo_trk.toml")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    missing, modules = check(arguments)
    for item in missing:
        print(f"{NAME}: {item}")
    if missing:
        print(f"{NAME}: FAIL, {len(missing)} of the tools, modules and folders that the flow needs are missing; "
              f"see Using it in README.md")
        sys.exit(1)
    print(f"{NAME}: PASS, {len(TOOLS)} tools, {modules} Python modules of the own checks, klayout in PYTHON_EXE, "
          f"the kit at {arguments.pdk_root} and the flow at {arguments.flow_home}")


if __name__ == "__main__":
    main()
