import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "check_rtl_modules.py"

UNUSED_MODULE = """module spare_inverter (
  input  wire a,
  output wire y
);

  assign y = ~a;

endmodule
"""


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)


def test_chip_has_no_unused_module():
    result = run(REPOSITORY / "rtl")
    assert result.returncode == 0, result.stdout
    assert "check_rtl_modules: PASS" in result.stdout


def test_unused_module_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(REPOSITORY / "rtl", rtl)
    (rtl / "spare_inverter.sv").write_text(UNUSED_MODULE)
    result = run(rtl)
    assert result.returncode == 1, result.stdout
    assert "FAIL module spare_inverter (spare_inverter.sv) is not instantiated under geneseo_trk" in result.stdout
    assert "check_rtl_modules: FAIL, 1 modules unused" in result.stdout


def test_broken_source_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(REPOSITORY / "rtl", rtl)
    (rtl / "spare_inverter.sv").write_text(UNUSED_MODULE.replace("endmodule", ""))
    result = run(rtl)
    assert result.returncode == 1, result.stdout
    assert "check_rtl_modules: FAIL" in result.stdout
