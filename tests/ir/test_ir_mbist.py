import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DATABASE = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "geneseo_trk", "base", "3_3_place_gp.odb")
SCRIPT = os.path.join(ROOT, "scripts", "ir_mbist.py")


def legalized(work):
    # CI stops at global placement, whose cells stand off the rows and so off the rails
    os.makedirs(work, exist_ok=True)
    placed = os.path.join(work, "legalized.odb")
    environment = dict(os.environ, PLACED_INPUT=DATABASE, PLACED_OUTPUT=placed)
    run = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "flow", "legalize.tcl")],
                         capture_output=True, text=True, env=environment)
    assert run.returncode == 0 and os.path.exists(placed), run.stdout[-2000:] + run.stderr[-2000:]
    return placed


def test_tight_limit_fails():
    # a limit of 0.1% (1.2 mV) is below any drop the grid can give, so both rails must miss
    work = os.path.join(ROOT, "build", "ir_mbist_test")
    run = subprocess.run([sys.executable, SCRIPT, legalized(work), "--limit", "0.1", "--work", work],
                         capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 1, run.stdout + run.stderr
    assert "FAIL VDD drop over the limit" in run.stdout
    assert "FAIL VSS drop over the limit" in run.stdout
