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
