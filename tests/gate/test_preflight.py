import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PREFLIGHT = os.path.join(HERE, "..", "..", "scripts", "preflight.py")
TOOLS = ["make", "yosys", "yosys-abc", "openroad", "klayout", "time", "sha256sum", "iverilog", "vvp", "verilator", "signoff"]


def preflight(*options, environment=None):
    result = subprocess.run([sys.executable, *options, PREFLIGHT], capture_output=True, text=True,
                            env=environment or os.environ.copy())
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def test_complete_machine_passes():
    code, output = preflight()
    assert code == 0
    assert "preflight: PASS, 11 tools" in output


def test_missing_module_fails():
    # without site-packages pytest is gone, as on a machine that never installed it
    code, output = preflight("-S")
    assert code == 1
    assert f"preflight: Python module pytest is missing from {sys.executable} (imported by tests/gate/" in output
    assert "preflight: FAIL, 1 of the tools, modules and folders that the flow needs are missing" in output


def test_missing_tool_fails(tmp_path):
    # every tool but iverilog, linked into a folder that is the whole PATH
    folder = tmp_path / "bin"
    folder.mkdir()
    for tool in TOOLS + ["env", "sh", "dirname", "readlink"]:
        if tool != "iverilog":
            os.symlink(shutil.which(tool), folder / tool)
    os.symlink(os.path.realpath(sys.executable), folder / "python3")
    environment = dict(os.environ, PATH=str(folder))
    code, output = preflight(environment=environment)
    assert code == 1
    assert "preflight: iverilog is not on PATH (the gate-level simulations)" in output
    assert "preflight: FAIL, 1 of the tools, modules and folders that the flow needs are missing" in output


def test_missing_kit_and_python_fail(tmp_path):
    environment = dict(os.environ, PDK_ROOT=str(tmp_path), PYTHON_EXE="")
    code, output = preflight(environment=environment)
    assert code == 1
    assert "preflight: PDK_ROOT has no ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" in output
    assert "preflight: PYTHON_EXE is not set" in output
