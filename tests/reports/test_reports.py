import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *arguments],
                          capture_output=True, text=True, cwd=ROOT)


def test_clock_report_fails_without_database(tmp_path):
    result = run("clock_report.py", str(tmp_path / "missing.odb"), "--out", str(tmp_path / "out"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cannot run: no file at" in result.stdout
    assert not (tmp_path / "out" / "clock_report.txt").exists()


def test_unit_picture_fails_without_database(tmp_path):
    result = run("unit_picture.py", str(tmp_path / "missing.odb"), str(tmp_path / "units.png"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no database at" in result.stdout
    assert not (tmp_path / "units.png").exists()


def test_signoff_excerpt_fails_without_timing_report(tmp_path):
    # a report with its checks and slack figures, but no timing reports beside it
    report = {"verdict": "FAIL", "not_run": [],
              "checks": {"slack": {"status": "fail", "seconds": 1.0,
                                   "items": [{"name": "setup/func/slow", "status": "fail", "text": "-0.1 ns"}]}},
              "figures": {"setup_slack_func_slow_ns": -0.1, "hold_slack_func_slow_ns": 0.2}}
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = run("signoff_excerpt.py", str(tmp_path), "--modes", "func", "--out", str(tmp_path / "excerpt.txt"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no timing report at" in result.stderr
    assert not (tmp_path / "excerpt.txt").exists()


def write_power_folder(folder, group_line):
    folder.mkdir()
    (folder / "clocks.log").write_text(f"{group_line}\nGROUP sequential u_core.u_lane.r_reg\nSCRIPT FINISHED\n")
    (folder / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "clkbuf_0\tsg13g2_buf_8\t1e-3\t1e-3\t0\t2e-3\n"
        "u_core.u_lane.r_reg\tsg13g2_sdfrbp_1\t3e-3\t0\t0\t3e-3\n"
        "_100_\tsg13g2_nand2_1\t0\t1e-3\t0\t1e-3\n"
        "u_pad_core_clk\tsg13g2_IOPadIn\t1e-3\t0\t0\t1e-3\n")


def test_power_units_sums_groups_and_units(tmp_path):
    write_power_folder(tmp_path / "power", "GROUP clock clkbuf_0")
    result = run("power_units.py", str(tmp_path / "power"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "total 7.00 mW" in result.stdout
    assert "clock             2.00" in result.stdout
    assert "sequential        3.00" in result.stdout
    assert "combinational     1.00" in result.stdout
    assert "pad               1.00" in result.stdout
    assert "u_core.u_lane" in result.stdout


def test_power_units_fails_on_unparsed_group_line(tmp_path):
    write_power_folder(tmp_path / "power", "GROUP register clkbuf_0")
    result = run("power_units.py", str(tmp_path / "power"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "power_units: FAIL, clocks.log: unparsed line" in result.stdout
