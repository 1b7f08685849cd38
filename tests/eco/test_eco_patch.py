import argparse
import json
import subprocess
import sys
import tkinter
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "eco_patch.py"
sys.path.insert(0, str(REPOSITORY / "scripts"))
import eco_patch  # noqa: E402

LISTS = ["eco_cells", "eco_flops", "eco_nets", "eco_pins", "eco_moves", "eco_port_moves", "eco_marked",
         "eco_constants", "eco_removed", "eco_scan_bypass", "eco_dead", "eco_idle_ties"]

PORTS = """  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input [63:0] i;
  output y;
"""

# release: two registers, a nand into the first and an xor between them
OLD = """module top(clk, rst_n, a, b, c, i, y);
""" + PORTS + """  wire n1, n2, n3, q1, q2;
  (* src = "top.sv:10" *)
  sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(n1));
  sg13g2_buf_2 _2_ (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 \\u_x.r1[0]$_DFF_PN0_  (.CLK(clk), .D(n2), .Q(q1), .RESET_B(rst_n));
  sg13g2_xor2_1 _3_ (.A(q1), .B(c), .X(n3));
  sg13g2_dfrbpq_1 \\u_x.r2$_DFF_PN0_  (.CLK(clk), .D(n3), .Q(q2), .RESET_B(rst_n));
  sg13g2_buf_2 _4_ (.A(q2), .X(y));
endmodule
"""

# the routed release: synthesis buffers gone, a resized nand with its pins swapped, scan flops in one chain,
# a clock buffer, a hold buffer, a tie and an output buffer
START = """module top (clk, rst_n, a, b, c, i, y);
""" + PORTS + """  wire n1, n3, n3_hold, q1, q2, clknet_0, scan_low;
  sg13g2_nand2_2 _1_ (.Y(n1), .A(b), .B(a));
  sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clknet_0));
  sg13g2_tielo scan_tie (.L_LO(scan_low));
  sg13g2_sdfrbp_1 \\u_x.r1[0]$_DFF_PN0_  (.CLK(clknet_0), .D(n1), .Q(q1), .Q_N(), .RESET_B(rst_n),
    .SCD(c), .SCE(scan_low));
  sg13g2_xor2_1 _3_ (.A(q1), .B(c), .X(n3));
  sg13g2_dlygate4sd3_1 hold1 (.A(n3), .X(n3_hold));
  sg13g2_sdfrbp_1 \\u_x.r2$_DFF_PN0_  (.CLK(clknet_0), .D(n3_hold), .Q(q2), .Q_N(), .RESET_B(rst_n),
    .SCD(q1), .SCE(scan_low));
  sg13g2_buf_2 output1 (.A(q2), .X(y));
endmodule
"""

R1 = "u_x.r1\\[0\\]$_DFF_PN0_"
R2 = "u_x.r2$_DFF_PN0_"


def new_netlist(old_text, new_text):
    assert old_text in OLD
    return OLD.replace(old_text, new_text)


def patch(tmp_path, new, old=OLD, start=START, extra=()):
    files = {}
    for role, text in (("old", old), ("new", new), ("start", start)):
        files[role] = tmp_path / f"{role}.v"
        files[role].write_text(text)
    out = tmp_path / "out"
    run = subprocess.run([sys.executable, str(SCRIPT), "--old", str(files["old"]), "--new", str(files["new"]),
                          "--start", str(files["start"]), "--out", str(out), "--passes", "4", "--width", "256",
                          *extra], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run, out


def read(out):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{out / 'eco_patch.tcl'}}}")
    lists = {}
    for name in LISTS:
        items = tcl.splitlist(tcl.eval(f"set {name}"))
        lists[name] = [tuple(tcl.splitlist(item)) if name not in ("eco_nets", "eco_removed", "eco_dead", "eco_idle_ties")
                       else item for item in items]
    return lists, json.loads((out / "eco_patch.json").read_text())


def test_unchanged_netlist_gives_empty_patch(tmp_path):
    run, out = patch(tmp_path, OLD)
    assert run.returncode == 0
    lists, summary = read(out)
    assert all(not items for items in lists.values()), lists
    assert summary["changed_structurally"] == 0
    assert summary["check"]["failures"] == []


def test_new_gate_gives_its_cone_through_a_buffer_removed_in_start(tmp_path):
    new = new_netlist("  sg13g2_dfrbpq_1 \\u_x.r1[0]$_DFF_PN0_  (.CLK(clk), .D(n2),",
                      "  sg13g2_nor2_1 _5_ (.A(n2), .B(c), .Y(n5));\n"
                      "  sg13g2_dfrbpq_1 \\u_x.r1[0]$_DFF_PN0_  (.CLK(clk), .D(n5),")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, summary = read(out)
    assert lists["eco_cells"] == [("eco2_1", "sg13g2_nor2_1")]
    # the nor reads the nand's own net, since the database has no synthesis buffer
    assert sorted(lists["eco_pins"]) == [("eco2_1", "A", "n1"), ("eco2_1", "B", "c"), ("eco2_1", "Y", "eco2_net_1")]
    assert lists["eco_moves"] == [(R1, "D", "eco2_net_1")]
    assert lists["eco_dead"] == [] and lists["eco_flops"] == [] and lists["eco_removed"] == []
    assert summary["changed_functionally_by_group"] == {"u_x": 1}


def test_changed_gate_gives_exactly_its_cone(tmp_path):
    new = new_netlist("sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(n1));", "sg13g2_xor2_1 _1_ (.A(a), .B(b), .X(n1));")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, _ = read(out)
    assert lists["eco_cells"] == [("eco2_1", "sg13g2_xor2_1")]
    assert sorted(lists["eco_pins"]) == [("eco2_1", "A", "a"), ("eco2_1", "B", "b"), ("eco2_1", "X", "eco2_net_1")]
    assert lists["eco_moves"] == [(R1, "D", "eco2_net_1")]
    assert lists["eco_dead"] == ["_1_"]


def test_inverse_of_a_start_net_is_reused(tmp_path):
    new = new_netlist("sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(n1));", "sg13g2_and2_1 _1_ (.A(a), .B(b), .X(n1));")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, summary = read(out)
    assert lists["eco_cells"] == [("eco2_1", "sg13g2_inv_1")]
    assert sorted(lists["eco_pins"]) == [("eco2_1", "A", "n1"), ("eco2_1", "Y", "eco2_net_1")]
    assert lists["eco_moves"] == [(R1, "D", "eco2_net_1")]
    assert lists["eco_dead"] == []
    assert summary["start_nets_reused"] == {"proof, inverted": 1}


def test_new_flop(tmp_path):
    new = new_netlist("  sg13g2_xor2_1 _3_ (.A(q1), .B(c), .X(n3));",
                      "  sg13g2_and2_1 _6_ (.A(a), .B(c), .X(n6));\n"
                      "  sg13g2_dfrbpq_1 \\u_x.r3[1]$_DFF_PN0_  (.CLK(clk), .D(n6), .Q(q3), .RESET_B(rst_n));\n"
                      "  sg13g2_xor2_1 _3_ (.A(q1), .B(q3), .X(n3));")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, summary = read(out)
    flop = "u_x.r3\\[1\\]$_DFF_PN0_"
    assert lists["eco_flops"] == [(flop, "sg13g2_dfrbpq_1", "flop")]
    assert lists["eco_cells"] == [("eco2_1", "sg13g2_and2_1")]
    assert sorted(lists["eco_marked"]) == [(flop, "CLK", "clock", "clk"), (flop, "RESET_B", "reset", "rst_n")]
    pins = {(name, pin): net for name, pin, net in lists["eco_pins"]}
    assert pins[(flop, "D")] == pins[("eco2_1", "X")]
    # the xor stays and takes the new register on the pin that read c
    assert lists["eco_moves"] == [("_3_", "B", pins[(flop, "Q")])]
    assert summary["start_gates_rewired"] == 1
    assert lists["eco_dead"] == []


def test_removed_flop(tmp_path):
    new = new_netlist("  sg13g2_dfrbpq_1 \\u_x.r1[0]$_DFF_PN0_  (.CLK(clk), .D(n2), .Q(q1), .RESET_B(rst_n));\n"
                      "  sg13g2_xor2_1 _3_ (.A(q1), .B(c), .X(n3));",
                      "  sg13g2_xor2_1 _3_ (.A(n2), .B(c), .X(n3));")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, _ = read(out)
    assert lists["eco_removed"] == [R1]
    assert lists["eco_cells"] == [] and lists["eco_flops"] == []
    assert lists["eco_moves"] == [("_3_", "A", "n1")]
    # the next register of the chain takes the removed register's scan input
    assert lists["eco_scan_bypass"] == [(R2, "SCD", "c")]


def test_renamed_register_and_remapped_gate_give_no_patch(tmp_path):
    new = new_netlist("  sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(n1));",
                      "  sg13g2_and2_1 _7_ (.A(b), .B(a), .X(n7));\n  sg13g2_inv_1 _1_ (.A(n7), .Y(n1));")
    new = new.replace("\\u_x.r2$_DFF_PN0_ ", "\\u_x.r2_renamed$_DFF_PN0_ ")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, summary = read(out)
    assert all(not items for items in lists.values()), lists
    assert summary["synthesis_noise"] == 1
    assert summary["registers_renamed"] == {"u_x.r2_renamed$_DFF_PN0_": R2}


# the old synthesis merged r2b into its equal twin r2, whose output an inverter takes to both the output
# buffer and r3; the new synthesis keeps r2b apart and reads it at the output only
MERGED_OLD = OLD.replace("  sg13g2_buf_2 _4_ (.A(q2), .X(y));",
                         "  sg13g2_inv_1 _5_ (.A(q2), .Y(n5));\n  sg13g2_inv_1 _6_ (.A(n5), .Y(n6));\n"
                         "  sg13g2_dfrbpq_1 \\u_x.r3$_DFF_PN0_  (.CLK(clk), .D(n6), .Q(q3), .RESET_B(rst_n));\n"
                         "  sg13g2_buf_2 _4_ (.A(n5), .X(y));\n  sg13g2_buf_2 _7_ (.A(q3), .X(z));")
MERGED_OLD = MERGED_OLD.replace("(clk, rst_n, a, b, c, i, y);", "(clk, rst_n, a, b, c, i, y, z);").replace(
    "  output y;\n", "  output y;\n  output z;\n")
MERGED_START = START.replace("  sg13g2_buf_2 output1 (.A(q2), .X(y));",
                             "  sg13g2_inv_1 _5_ (.A(q2), .Y(n5));\n  sg13g2_inv_1 _6_ (.A(n5), .Y(n6));\n"
                             "  sg13g2_sdfrbp_1 \\u_x.r3$_DFF_PN0_  (.CLK(clknet_0), .D(n6), .Q(q3), .Q_N(), "
                             ".RESET_B(rst_n), .SCD(q2), .SCE(scan_low));\n"
                             "  sg13g2_buf_2 output1 (.A(n5), .X(y));\n  sg13g2_buf_2 output2 (.A(q3), .X(z));")
MERGED_START = MERGED_START.replace("(clk, rst_n, a, b, c, i, y);", "(clk, rst_n, a, b, c, i, y, z);").replace(
    "  output y;\n", "  output y;\n  output z;\n")
MERGED_NEW = MERGED_OLD.replace("  sg13g2_buf_2 _4_ (.A(n5), .X(y));",
                                "  sg13g2_dfrbpq_1 \\u_x.r2b$_DFF_PN0_  (.CLK(clk), .D(n3), .Q(q4), .RESET_B(rst_n));\n"
                                "  sg13g2_inv_1 _8_ (.A(q4), .Y(n8));\n  sg13g2_buf_2 _4_ (.A(n8), .X(y));")


def test_register_merged_in_the_old_netlist_is_split_with_its_loads(tmp_path):
    # the patch adds r2b on the start net of its twin's input, copies the shared inverter onto its side and
    # moves the output buffer there; r3 and the scan input stay on the twin
    flop = "u_x.r2b$_DFF_PN0_"
    run, out = patch(tmp_path, MERGED_NEW, old=MERGED_OLD, start=MERGED_START)
    assert run.returncode == 0
    lists, summary = read(out)
    assert summary["registers_split"] == {flop: R2}
    assert [name for name, _, _ in lists["eco_flops"]] == [flop]
    assert lists["eco_cells"] == [("eco2_1", "sg13g2_inv_1")]
    pins = {(name, pin): net for name, pin, net in lists["eco_pins"]}
    assert pins[(flop, "D")] == "n3"
    assert pins[("eco2_1", "A")] == pins[(flop, "Q")]
    assert lists["eco_moves"] == [("output1", "A", pins[("eco2_1", "Y")])]
    assert lists["eco_dead"] == [] and lists["eco_removed"] == []
    assert summary["check"]["failures"] == []
    # kept merged on request: no patch
    run, out = patch(tmp_path, MERGED_NEW, old=MERGED_OLD, start=MERGED_START, extra=("--keep-merged",))
    assert run.returncode == 0
    lists, summary = read(out)
    assert all(not items for items in lists.values()), lists
    assert summary["registers_merged_in_old"] == {flop: R2}


def test_merged_register_whose_twin_shares_a_wide_gate_gets_a_copy(tmp_path):
    # a two-input gate that serves both registers is copied, its other input kept
    old = MERGED_OLD.replace("sg13g2_inv_1 _5_ (.A(q2), .Y(n5));", "sg13g2_nand2_1 _5_ (.A(q2), .B(c), .Y(n5));")
    start = MERGED_START.replace("sg13g2_inv_1 _5_ (.A(q2), .Y(n5));", "sg13g2_nand2_1 _5_ (.A(q2), .B(c), .Y(n5));")
    new = old.replace("  sg13g2_buf_2 _4_ (.A(n5), .X(y));",
                      "  sg13g2_dfrbpq_1 \\u_x.r2b$_DFF_PN0_  (.CLK(clk), .D(n3), .Q(q4), .RESET_B(rst_n));\n"
                      "  sg13g2_nand2_1 _8_ (.A(q4), .B(c), .Y(n8));\n  sg13g2_buf_2 _4_ (.A(n8), .X(y));")
    run, out = patch(tmp_path, new, old=old, start=start)
    assert run.returncode == 0
    lists, summary = read(out)
    pins = {(name, pin): net for name, pin, net in lists["eco_pins"]}
    assert lists["eco_cells"] == [("eco2_1", "sg13g2_nand2_1")]
    assert pins[("eco2_1", "A")] == pins[("u_x.r2b$_DFF_PN0_", "Q")] and pins[("eco2_1", "B")] == "c"
    assert lists["eco_moves"] == [("output1", "A", pins[("eco2_1", "Y")])]
    assert summary["check"]["failures"] == []


def test_merged_register_shared_deeper_than_eight_gates_fails(tmp_path):
    # a chain of ten inverters serves both registers: the split stops at eight copies and says where
    chain = "".join(f"  sg13g2_inv_1 _c{k}_ (.A({'q2' if k == 0 else f'c{k - 1}'}), .Y(c{k}));\n" for k in range(10))
    old = MERGED_OLD.replace("  sg13g2_inv_1 _5_ (.A(q2), .Y(n5));\n", chain + "  sg13g2_inv_1 _5_ (.A(c9), .Y(n5));\n")
    start = MERGED_START.replace("  sg13g2_inv_1 _5_ (.A(q2), .Y(n5));\n",
                                 chain + "  sg13g2_inv_1 _5_ (.A(c9), .Y(n5));\n")
    new = old.replace("  sg13g2_buf_2 _4_ (.A(n5), .X(y));",
                      "  sg13g2_dfrbpq_1 \\u_x.r2b$_DFF_PN0_  (.CLK(clk), .D(n3), .Q(q4), .RESET_B(rst_n));\n"
                      + chain.replace("q2", "q4").replace("_c", "_d").replace("(c", "(d")
                      + "  sg13g2_inv_1 _8_ (.A(d9), .Y(n8));\n  sg13g2_buf_2 _4_ (.A(n8), .X(y));")
    run, out = patch(tmp_path, new, old=old, start=start)
    assert run.returncode == 1
    assert "eco_patch: FAIL" in run.stderr and "start gate _c8_ serves it and its twin" in run.stderr


def test_difference_that_random_patterns_miss_is_patched(tmp_path):
    # an and of 64 inputs is 1 in no random pattern, so only the proof sees the change
    gates = [f"  sg13g2_and4_1 _a{k}_ (.A(i[{4 * k}]), .B(i[{4 * k + 1}]), .C(i[{4 * k + 2}]), .D(i[{4 * k + 3}]), "
             f".X(m{k}));" for k in range(16)]
    gates += [f"  sg13g2_and4_1 _b{k}_ (.A(m{4 * k}), .B(m{4 * k + 1}), .C(m{4 * k + 2}), .D(m{4 * k + 3}), "
              f".X(p{k}));" for k in range(4)]
    gates += ["  sg13g2_and4_1 _c_ (.A(p0), .B(p1), .C(p2), .D(p3), .X(all));",
              "  sg13g2_xor2_1 _8_ (.A(n3), .B(all), .X(n8));"]
    new = new_netlist("  sg13g2_dfrbpq_1 \\u_x.r2$_DFF_PN0_  (.CLK(clk), .D(n3),",
                      "\n".join(gates) + "\n  sg13g2_dfrbpq_1 \\u_x.r2$_DFF_PN0_  (.CLK(clk), .D(n8),")
    run, out = patch(tmp_path, new)
    assert run.returncode == 0
    lists, summary = read(out)
    assert summary["endpoint_verdicts"] == {"disproven, simulation equal": 1}
    assert sorted(master for _, master in lists["eco_cells"]) == ["sg13g2_and4_1"] * 21 + ["sg13g2_xor2_1"]
    output = next(net for name, pin, net in lists["eco_pins"] if pin == "X" and
                  dict(lists["eco_cells"])[name] == "sg13g2_xor2_1")
    assert lists["eco_moves"] == [(R2, "D", output)]
    assert lists["eco_dead"] == ["hold1"]


@pytest.mark.parametrize("line, message", [
    ("  always @(posedge clk) q1 <= n2;", "cell always is in no liberty file"),
    ("  sg13g2_nand9_1 _9_ (.A(a), .B(b), .Y(n9));", "cell sg13g2_nand9_1 is in no liberty file"),
    ("  sg13g2_nand2_1 _9_ (a, b, n9);", "connection by position"),
    ("  sg13g2_nand2_1 _9_ (.A(a), .Q(b), .Y(n9));", "has no pin Q"),
    ("  sg13g2_nand2_1 _9_ (.A(a), .B(b), .Y(n9)) @", "unexpected character '@'"),
])
def test_unparsed_line_fails(tmp_path, line, message):
    new = OLD.replace("endmodule", line + "\nendmodule")
    run, out = patch(tmp_path, new)
    assert run.returncode == 1
    assert "eco_patch: FAIL" in run.stderr and message in run.stderr
    assert "new.v:17:" in run.stderr
    assert not (out / "eco_patch.tcl").exists()


def test_check_fails_on_a_patch_that_leaves_out_a_move(tmp_path, monkeypatch):
    new = new_netlist("  sg13g2_xor2_1 _3_ (.A(q1), .B(c), .X(n3));",
                      "  sg13g2_and2_1 _6_ (.A(a), .B(c), .X(n6));\n"
                      "  sg13g2_dfrbpq_1 \\u_x.r3[1]$_DFF_PN0_  (.CLK(clk), .D(n6), .Q(q3), .RESET_B(rst_n));\n"
                      "  sg13g2_xor2_1 _3_ (.A(q1), .B(q3), .X(n3));")
    for role, text in (("old", OLD), ("new", new), ("start", START)):
        (tmp_path / f"{role}.v").write_text(text)
    monkeypatch.setattr(eco_patch.Patch, "rewire", lambda self: None)
    arguments = argparse.Namespace(old=str(tmp_path / "old.v"), new=str(tmp_path / "new.v"),
                                   start=str(tmp_path / "start.v"), out=str(tmp_path / "out"), liberty=None,
                                   passes=4, width=256, seed=1, reuse=True, rewire=True, conflicts=2000, cone=4000,
                                   unproven="patch", keep_merged=False)
    with pytest.raises(eco_patch.PatchError, match="differs from the new netlist at 1 endpoints, first u_x.r2"):
        eco_patch.run(arguments, print)
