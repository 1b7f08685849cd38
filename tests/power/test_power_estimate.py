import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "power_estimate.py")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "geneseo_trk", "base")
DATABASE = os.environ.get("POWER_DATABASE", os.path.join(RESULTS, "3_place.odb"))
WORK = os.path.join(ROOT, "build", "power_estimate_test")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import power_estimate  # noqa: E402


def estimate(*arguments):
    run = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def test_missing_database_fails():
    run = estimate(os.path.join(WORK, "none.odb"), "--out", os.path.join(WORK, "missing"))
    assert run.returncode == 1
    assert "FAIL, database" in run.stdout and "is missing" in run.stdout


def test_failing_bench_is_no_pass():
    assert power_estimate.trouble("start\nBENCH FAIL: count mismatch\n", 0).startswith("BENCH FAIL")
    assert power_estimate.trouble("start\n%Error: tb.sv:10: assertion\n", 0).startswith("%Error")
    assert power_estimate.trouble("start\nBENCH PASS\n", 134) == "the bench exited with 134"
    assert "not BENCH PASS" in power_estimate.trouble("start\ncycle 10\n", 0)
    assert power_estimate.trouble("start\n", 0) == "the bench printed no verdict"
    passed = "start\nFIGURE cycles 12\nBENCH PASS\n- tb.sv:1: Verilog $finish\n- S i m u l a t i o n  R e p o r t\n"
    assert power_estimate.trouble(passed, 0) is None


def test_unit_names():
    assert power_estimate.unit_of("u_core.g_lane\\[0\\].u_lane.state_reg[3]") == "u_core.g_lane[0].u_lane"
    assert power_estimate.unit_of("u_core.u_loop_engine.total_reg") == "u_core.u_loop_engine"
    assert power_estimate.unit_of("clkbuf_0_core_clk") == "(top)"


# an activity file of another design covers no pin, which must fail and say how much it covers
def test_foreign_activity_fails():
    assert os.path.isfile(DATABASE), f"{DATABASE} is missing"
    work = os.path.join(WORK, "foreign")
    os.makedirs(work, exist_ok=True)
    saif = os.path.join(work, "foreign.saif")
    with open(saif, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "other")\n'
                     '(TIMESCALE 1 ps)\n(DURATION 1000)\n(INSTANCE other_tb\n (INSTANCE dut\n'
                     '  (NET\n   (clk (T0 500) (T1 500) (TX 0) (TC 20) (IG 0))\n  )\n )\n)\n)\n')
    run = estimate(DATABASE, "--out", work, "--saif", saif, "--threads", "1")
    assert run.returncode == 1
    assert "FAIL, activity covers 0.00% of" in run.stdout
