"""The TopMetal2 wide-line spacing check (rule TM2.bR) on small layouts drawn here.

Each layout is written by the test itself into a temporary folder: two TopMetal2 lines of
100 um side by side, one of them 16 um wide like the core ring, at a chosen gap.
"""
import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_wide_space.py")


def draw(path, second_width_um, gap_um, run_um=100.0, layer=(134, 0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ring")
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(0, 0, 100.0, 16.0))
    top.shapes(index).insert(db.DBox(0, 16.0 + gap_um, run_um, 16.0 + gap_um + second_width_um))
    layout.write(path)
    return path


def check(path, *extra):
    return subprocess.run([sys.executable, SCRIPT, path, *extra], capture_output=True, text=True)


@pytest.mark.parametrize("second_width_um", [16.0, 3.0])
def test_lines_4um_apart_fail(tmp_path, second_width_um):
    # the core ring's VDD and VSS lines at the 4 um that the ring had, and a narrow line as close
    run = check(draw(str(tmp_path / "bad.gds"), second_width_um, 4.0))
    assert run.returncode == 1, run.stdout + run.stderr
    assert "MISS TM2.bR" in run.stdout and "4.000 um apart" in run.stdout
    assert "FAIL TM2.bR: 1 markers" in run.stdout


@pytest.mark.parametrize("second_width_um", [16.0, 3.0])
def test_lines_5um_apart_pass(tmp_path, second_width_um):
    run = check(draw(str(tmp_path / "good.gds"), second_width_um, 5.0))
    assert run.returncode == 0, run.stdout + run.stderr
    assert "PASS TM2.bR" in run.stdout


def test_short_run_passes(tmp_path):
    # 50 um of parallel run is not more than 50 um
    run = check(draw(str(tmp_path / "short.gds"), 16.0, 4.0, run_um=50.0))
    assert run.returncode == 0, run.stdout + run.stderr


def test_no_topmetal2_cannot_run(tmp_path):
    # a layout without the TopMetal2 drawing layer is no pass
    run = check(draw(str(tmp_path / "metal5.gds"), 16.0, 4.0, layer=(67, 0)))
    assert run.returncode == 2, run.stdout + run.stderr
    assert "no TopMetal2 drawing layer" in run.stdout


def test_missing_file_or_cell_cannot_run(tmp_path):
    assert check(str(tmp_path / "absent.gds")).returncode == 2
    run = check(draw(str(tmp_path / "good.gds"), 16.0, 5.0), "--top", "geneseo_trk")
    assert run.returncode == 2 and "no cell geneseo_trk" in run.stdout
