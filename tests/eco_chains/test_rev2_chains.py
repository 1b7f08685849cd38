import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "rev2_chains.py")

CHAINS = {"scan_enable_net": "scan_en_p2c", "chains": [
    {"chain": 0, "scan_in": "smp_data[0]", "scan_out": "scan_out[0]", "scan_enable": "scan_en", "length": 2,
     "lockup_latches": 0, "cells": [{"name": "a", "kind": "flop", "clock": "core_clk", "edge": "rise"},
                                    {"name": "b", "kind": "flop", "clock": "core_clk", "edge": "rise"}]},
    {"chain": 1, "scan_in": "smp_data[1]", "scan_out": "scan_out[1]", "scan_enable": "scan_en", "length": 1,
     "lockup_latches": 0, "cells": [{"name": "c", "kind": "flop", "clock": "core_clk", "edge": "rise"}]}]}


def run(tmp_path, insertions):
    chains = tmp_path / "chains.json"
    chains.write_text(json.dumps(CHAINS))
    lines = tmp_path / "insertions.txt"
    lines.write_text(insertions)
    out = tmp_path / "out.json"
    result = subprocess.run([sys.executable, SCRIPT, str(chains), str(lines), "--out", str(out)],
                            capture_output=True, text=True)
    return result, (json.loads(out.read_text()) if out.exists() else None)


def test_flops_go_after_their_point(tmp_path):
    result, chains = run(tmp_path, "0 after a\n0 flop x[1]$_DFF_PN0_\n0 flop y\n")
    assert result.returncode == 0, result.stderr
    assert [cell["name"] for cell in chains["chains"][0]["cells"]] == ["a", "x[1]$_DFF_PN0_", "y", "b"]
    assert chains["chains"][0]["length"] == 4
    assert chains["chains"][1]["length"] == 1


def test_unparsed_line_fails(tmp_path):
    result, chains = run(tmp_path, "0 after a\n0 flopx y\n")
    assert result.returncode == 1 and "unparsed line" in result.stderr and chains is None


def test_unknown_point_fails(tmp_path):
    result, _ = run(tmp_path, "1 after a\n1 flop z\n")
    assert result.returncode == 1 and "has no cell a" in result.stderr


def test_flop_on_two_chains_fails(tmp_path):
    result, _ = run(tmp_path, "0 after a\n0 flop c\n")
    assert result.returncode == 1 and "already on a chain" in result.stderr
