import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "clock_limit.py")
HEADER = "clock,group,corner,sinks,min_ns,max_ns,skew_ns,worst_slew_ns,earliest_pin,latest_pin,worst_slew_pin\n"


def run(tmp_path, rows, bound):
    report = tmp_path / "clock_report.csv"
    report.write_text(HEADER + rows)
    return subprocess.run([sys.executable, SCRIPT, str(report), "--clock", "core_clk", "--group", "registers",
                           "--corner", "slow", "--max-skew", str(bound)], capture_output=True, text=True)


def test_spread_within_bound_passes(tmp_path):
    result = run(tmp_path, "core_clk,registers,slow,10,2.0,3.3,1.300,0.1,a/CLK,b/CLK,a/CLK\n", 1.329)
    assert result.returncode == 0 and "spread 1.300 ns" in result.stdout


def test_wider_spread_fails(tmp_path):
    result = run(tmp_path, "core_clk,registers,slow,10,2.0,3.4,1.400,0.1,a/CLK,b/CLK,a/CLK\n", 1.329)
    assert result.returncode == 1 and "FAIL" in result.stdout


def test_missing_row_fails(tmp_path):
    result = run(tmp_path, "core_clk,registers,fast,10,0.9,1.4,0.5,0.1,a/CLK,b/CLK,a/CLK\n", 1.329)
    assert result.returncode == 1 and "0 rows" in result.stdout


FROZEN = os.path.join(ROOT, "scripts", "rev2_frozen.py")


def test_frozen_table_lists_dead_cells(tmp_path):
    patch = tmp_path / "eco_patch.tcl"
    patch.write_text("set eco_flops {}\nset eco_removed {}\nset eco_dead {\n    _1_\n    {u_core.a\\[3\\]}\n}\n"
                     "set eco_idle_ties {}\n")
    out = tmp_path / "frozen.toml"
    result = subprocess.run([sys.executable, FROZEN, str(patch), "--start", "s.odb", "--out", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert '"_1_"' in out.read_text() and '"u_core.a[3]"' in out.read_text()


def test_frozen_table_fails_on_unparsed_patch(tmp_path):
    patch = tmp_path / "eco_patch.tcl"
    patch.write_text("set eco_removed {}\nset eco_dead {\n    two names\n}\nset eco_idle_ties {}\n")
    result = subprocess.run([sys.executable, FROZEN, str(patch), "--start", "s.odb", "--out", str(tmp_path / "f")],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "unparsed line" in result.stderr
