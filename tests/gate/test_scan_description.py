import json
import re

import pytest

from test_gate import (NETLIST, broken_copy, gatesim, needs_netlist, rewire, run_script, small_netlist,  # noqa: F401
                       tie_low, write_small)


def describe(folder, text):
    path = folder / "small.v"
    path.write_text(text)
    code, output = run_script("scan_description.py", path, "--output", folder / "scan_description.json")
    return path, code, output


def small_description(folder, text=None):
    path, code, _ = describe(folder, text or small_netlist())
    assert code == 0
    return path, json.loads((folder / "scan_description.json").read_text())


def test_small_description(tmp_path):
    _, description = small_description(tmp_path)
    chains = description["chains"]
    assert [chain["length"] for chain in chains] == [3, 3, 3, 3, 3, 3, 4, 3]
    assert [chain["shift_cycles"] for chain in chains] == [3, 3, 3, 3, 3, 3, 4, 3]
    assert [chain["scan_cells"] for chain in chains] == [3, 3, 3, 3, 3, 3, 4, 3]
    assert [cell["name"] for cell in chains[1]["cells"]] == ["flop_1_0", "scan_lockup_1_0", "flop_1_1", "flop_1_2"]
    assert chains[1]["cells"][0]["clock"] == "smp_clk"
    assert chains[1]["cells"][1] == {"name": "scan_lockup_1_0", "kind": "lockup", "master": "sg13g2_dllrq_1",
                                     "clock": "smp_clk", "transparent": "low", "inverted": False}
    assert chains[3]["cells"][2]["clock"] == "core_clk"
    assert (tmp_path / "scan_description.txt").read_text().startswith("chain  scan in")


def test_inverted_link_is_described(tmp_path):
    # an inverter between flop_0_1 and flop_0_2 is carried into the chain's parity
    text = rewire(small_netlist(), "flop_0_2", "SCD", "flop_0_1_n")
    text = text.replace("endmodule", " sg13g2_inv_1 extra (.A(flop_0_1_q), .Y(flop_0_1_n));\nendmodule")
    _, description = small_description(tmp_path, text)
    chain = description["chains"][0]
    assert [cell["inverted"] for cell in chain["cells"]] == [False, False, True]
    assert chain["inverted_links"] == 1


def test_retimed_description(tmp_path):
    _, description = small_description(tmp_path, small_netlist(retimed=(5,)))
    chain = description["chains"][5]
    assert chain["cells"][0] == {"name": "scan_retime_5", "kind": "retime", "master": "sg13g2_sdfrbpq_1",
                                 "clock": "core_clk", "edge": "fall", "inverter": "scan_retime_5_clock",
                                 "inverted": False}
    assert [cell["name"] for cell in chain["cells"][1:]] == ["flop_5_0", "flop_5_1", "flop_5_2"]
    assert (chain["length"], chain["lockup_latches"], chain["retiming_flops"], chain["scan_cells"],
            chain["shift_cycles"]) == (3, 0, 1, 4, 4)
    assert any(note.startswith("length counts the flops of a chain") and "shift_cycles is the shift length" in note
               for note in description["notes"])
    assert description["shift"]["shift_length"] == "shift_cycles"
    table = (tmp_path / "scan_description.txt").read_text()
    assert re.search(r"^5 +smp_data\[5\] +scan_out\[5\] +3 +0 +1 +4 +4 +0 +retime, core_clk 3$", table, re.M)
    assert "26 scan cells (25 flops and 1 head retiming flops) on 8 chains, 3 to 4 a chain (25.00% apart)" in table
    assert "Chains 5 start with a head retiming flop, which takes the scan input on the falling edge of the head's " \
           "clock and is their first scan cell." in table
    assert "A load or unload takes 4 shift cycles." in table


# bad netlists that the description refuses

def test_broken_chain_fails(tmp_path):
    _, code, output = describe(tmp_path, rewire(small_netlist(), "flop_5_1", "SCD", "low"))
    assert code == 1
    assert "scan_description: FAIL, chain 5 is broken: it ends at flop_5_0, but scan_out[5] is driven from flop_5_2" \
        in output


def test_fork_fails(tmp_path):
    small_description(tmp_path)
    _, code, output = describe(tmp_path, rewire(small_netlist(), "flop_0_2", "SCD", "flop_0_0_q"))
    assert code == 1
    assert not (tmp_path / "scan_description.json").exists()
    assert "scan_description: FAIL, chain 0 forks after flop_0_0 into flop_0_1, flop_0_2" in output


def test_unknown_clock_fails(tmp_path):
    _, code, output = describe(tmp_path, rewire(small_netlist(), "flop_7_1", "CLK", "rst_n_p2c"))
    assert code == 1
    assert "scan_description: FAIL, clock net rst_n_p2c comes from port rst_n, which is no clock" in output


def test_missing_lockup_fails(tmp_path):
    _, code, output = describe(tmp_path, rewire(small_netlist(), "flop_0_1", "CLK", "smp_clk_p2c"))
    assert code == 1
    assert "scan_description: FAIL, chain 0 passes from core_clk at flop_0_0 to smp_clk at flop_0_1 " \
           "without a lockup latch" in output


def retiming_behind_head():
    text = small_netlist(retimed=(5,))
    head = "sg13g2_sdfrbp_1 flop_5_0 (.CLK(core_clk_p2c), .D(low), .SCD("
    assert text.count(head + "scan_retime_5_q)") == 1
    text = text.replace(head + "scan_retime_5_q)", head + "smp_data_p2c[5])")
    text = rewire(text, "scan_retime_5", "SCD", "flop_5_0_q")
    return rewire(text, "flop_5_1", "SCD", "scan_retime_5_q")


def test_retiming_behind_head_fails(tmp_path):
    _, code, output = describe(tmp_path, retiming_behind_head())
    assert code == 1
    assert "scan_description: FAIL, chain 5: retiming flop scan_retime_5 stands at position 1, " \
           "not directly ahead of the first flop" in output


def test_rising_retiming_fails(tmp_path):
    # a second inverter puts the retiming flop back on the rising edge
    text = rewire(small_netlist(retimed=(5,)), "scan_retime_5", "CLK", "twice_inverted")
    text = text.replace("endmodule", " sg13g2_inv_1 again (.A(scan_retime_5_clock_net), .Y(twice_inverted));\n"
                                     "endmodule")
    _, code, output = describe(tmp_path, text)
    assert code == 1
    assert "scan_description: FAIL, chain 5: retiming flop scan_retime_5 takes the rise of core_clk ahead of " \
           "flop_5_0 on the rise of core_clk, not the falling edge of its head's clock" in output


def test_retiming_on_another_clock_fails(tmp_path):
    text = rewire(small_netlist(retimed=(5,)), "scan_retime_5_clock", "A", "smp_clk_p2c")
    _, code, output = describe(tmp_path, text)
    assert code == 1
    assert "scan_description: FAIL, chain 5: retiming flop scan_retime_5 takes the fall of smp_clk ahead of " \
           "flop_5_0 on the rise of core_clk, not the falling edge of its head's clock" in output


def test_retiming_without_inverter_fails(tmp_path):
    # the inverted clock reaches the retiming flop through a clock gate, not from its own inverter
    text = rewire(small_netlist(retimed=(5,)), "scan_retime_5", "CLK", "gated_n")
    text = text.replace("endmodule", " sg13g2_lgcp_1 shared_gate (.CLK(scan_retime_5_clock_net), .GATE(scan_en_p2c), "
                                     ".GCLK(gated_n));\nendmodule")
    _, code, output = describe(tmp_path, text)
    assert code == 1
    assert "scan_description: FAIL, chain 5: retiming flop scan_retime_5 has no inverter on its clock" in output


def test_retiming_master_fails(tmp_path):
    text = small_netlist(retimed=(5,)).replace("sg13g2_sdfrbpq_1 scan_retime_5", "sg13g2_sdfrbp_1 scan_retime_5")
    _, code, output = describe(tmp_path, text)
    assert code == 1
    assert "scan_description: FAIL, chain 5: retiming flop scan_retime_5 is a sg13g2_sdfrbp_1, " \
           "not an sg13g2_sdfrbpq" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run_script("scan_description.py", tmp_path / "absent.v", "--output", tmp_path / "out.json")
    assert code == 1
    assert "scan_description: FAIL, netlist" in output and "is missing" in output
    assert not (tmp_path / "out.json").exists()


# gate_scan takes chains only from a description that the netlist agrees with

def test_swapped_cells_fail(tmp_path):
    path, description = small_description(tmp_path)
    cells = description["chains"][2]["cells"]
    cells[0], cells[1] = cells[1], cells[0]
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 2 position 0: the description has flop_2_1 behind smp_data[2], " \
           "the netlist feeds flop_2_0" in output
    assert "gate_scan: FAIL, the netlist differs from the scan description" in output
    assert not (tmp_path / "work" / "gate_scan.vvp").exists()


def test_wrong_inversion_fails(tmp_path):
    path, description = small_description(tmp_path)
    description["chains"][4]["scan_out_inverted"] = True
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 4: scan_out[4] is driven from flop_4_2, the description ends at flop_4_2 inverted" \
        in output


# a description of a retimed chain, edited, against its netlist
def edited_retiming(folder, edit, netlist=None):
    path, description = small_description(folder, small_netlist(retimed=(5,)))
    edit(description["chains"][5]["cells"])
    (folder / "scan_description.json").write_text(json.dumps(description))
    if netlist:
        path.write_text(netlist)
    code, output = run_script("gate_scan.py", path, "--work", folder / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: FAIL, the netlist differs from the scan description" in output
    assert not (folder / "work" / "gate_scan.vvp").exists()
    return output


def test_retiming_described_as_flop_fails(tmp_path):
    output = edited_retiming(tmp_path, lambda cells: cells[0].update(kind="flop"))
    assert "gate_scan: chain 5 position 0: scan_retime_5 is a retime (sg13g2_sdfrbpq_1), not a flop" in output


def test_retiming_described_rising_fails(tmp_path):
    output = edited_retiming(tmp_path, lambda cells: cells[0].update(edge="rise"))
    assert "gate_scan: chain 5 position 0: scan_retime_5 has edge fall in the netlist, rise in the description" \
        in output


def test_retiming_inverter_differs_fails(tmp_path):
    output = edited_retiming(tmp_path, lambda cells: cells[0].update(inverter="u_tree_0"))
    assert "gate_scan: chain 5 position 0: retiming flop scan_retime_5 is clocked through scan_retime_5_clock " \
           "in the netlist, u_tree_0 in the description" in output


def test_retiming_master_in_netlist_fails(tmp_path):
    netlist = small_netlist(retimed=(5,)).replace("sg13g2_sdfrbpq_1 scan_retime_5", "sg13g2_sdfrbp_1 scan_retime_5")
    output = edited_retiming(tmp_path, lambda cells: None, netlist)
    assert "gate_scan: chain 5 position 0: retiming flop scan_retime_5 is a sg13g2_sdfrbp_1" in output


def test_rising_retiming_in_netlist_fails(tmp_path):
    # netlist and description agree on a rising retiming flop, which still fails
    netlist = rewire(small_netlist(retimed=(5,)), "scan_retime_5", "CLK", "twice_inverted")
    netlist = netlist.replace("endmodule", " sg13g2_inv_1 again (.A(scan_retime_5_clock_net), .Y(twice_inverted));\n"
                                           "endmodule")
    output = edited_retiming(tmp_path, lambda cells: cells[0].update(edge="rise", inverter="again"), netlist)
    assert "gate_scan: chain 5 position 0: retiming flop scan_retime_5 takes the rise of core_clk, " \
           "its head flop_5_0 the rise of core_clk" in output


def test_retiming_behind_head_in_netlist_fails(tmp_path):
    def move(cells):
        cells.insert(1, cells.pop(0))
    output = edited_retiming(tmp_path, move, retiming_behind_head())
    assert "gate_scan: chain 5 position 1: retiming flop scan_retime_5 is not directly ahead of the first flop" \
        in output


def test_retiming_counted_as_flop_fails(tmp_path):
    path, description = small_description(tmp_path, small_netlist(retimed=(5,)))
    description["chains"][5]["length"] = 4
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 5 lists 3 flops, 0 lockup latches, 1 retiming flops and 4 scan cells, but gives " \
           "4, 0, 1 and 4" in output


def test_retiming_without_shift_cycle_fails(tmp_path):
    # the first model, in which the retiming flop took no shift cycle of its own
    path, description = small_description(tmp_path, small_netlist(retimed=(5,)))
    description["chains"][5]["shift_cycles"] = 3
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 5 gives 3 shift cycles, its cells take 4" in output


def test_retiming_not_counted_as_cell_fails(tmp_path):
    path, description = small_description(tmp_path, small_netlist(retimed=(5,)))
    description["chains"][5]["scan_cells"] = 3
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 5 lists 3 flops, 0 lockup latches, 1 retiming flops and 4 scan cells, but gives " \
           "3, 0, 1 and 3" in output


def test_unknown_cell_kind_fails(tmp_path):
    path, description = small_description(tmp_path, small_netlist(retimed=(5,)))
    description["chains"][5]["cells"][0]["kind"] = "head"
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gives scan_retime_5 the kind head, none of flop, retime, lockup" in output


def test_missing_description_fails(tmp_path):
    path = tmp_path / "small.v"
    path.write_text(small_netlist())
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work")
    assert code == 1
    assert "gate_scan: FAIL, scan description" in output and "is missing" in output


def test_inverted_chain_shifts(tmp_path):
    text = rewire(small_netlist(), "flop_0_2", "SCD", "flop_0_1_n")
    text = text.replace("endmodule", " sg13g2_inv_1 extra (.A(flop_0_1_q), .Y(flop_0_1_n));\nendmodule")
    path, _ = small_description(tmp_path, text)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 0
    assert "gate_scan: chain 0 matches the description, 3 flops and 0 lockup latches, 3 shift cycles, inverted" \
        in output


def falling_flop():
    text = rewire(small_netlist(), "flop_0_1", "CLK", "core_clk_n")
    return text.replace("endmodule", " sg13g2_inv_1 clock_inverter (.A(core_clk_p2c), .Y(core_clk_n));\nendmodule")


def test_falling_flop_fails(tmp_path):
    # a falling-edge flop behind a rising one takes its bit in the same pulse and would be no scan cell
    _, code, output = describe(tmp_path, falling_flop())
    assert code == 1
    assert "scan_description: FAIL, chain 0: flop flop_0_1 takes the fall of core_clk, and only a head retiming " \
           "flop may shift on a falling edge" in output


def test_falling_flop_in_netlist_fails(tmp_path):
    # netlist and description agree on the falling-edge flop, which gate_scan refuses too
    path, description = small_description(tmp_path)
    description["chains"][0]["cells"][1]["edge"] = "fall"
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    path.write_text(falling_flop())
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 0 position 1: flop flop_0_1 shifts on the fall of core_clk, and only a head retiming " \
           "flop may" in output
    assert not (tmp_path / "work" / "gate_scan.vvp").exists()


# scan enable reaches every SCE pin through buffers only

def test_scan_enable_small(tmp_path):
    # flop_2_1 takes the sample clock's flop_1_0 at D, through a gate
    text = rewire(small_netlist(), "flop_2_1", "D", "crossing")
    text = text.replace("endmodule", " sg13g2_nand2_1 cross (.A(flop_1_0_q), .B(flop_2_0_q), .Y(crossing));\n"
                                     " sg13g2_buf_2 enable_buffer (.A(scan_en_p2c), .X(scan_en_buffered));\nendmodule")
    text = rewire(text, "flop_6_3", "SCE", "scan_en_buffered")
    path, _ = small_description(tmp_path, text)
    code, output = run_script("check_scan_enable.py", path)
    assert code == 0
    assert "check_scan_enable: 25 SCE pins (25 scan flops, 0 clock gates) driven from scan_en through 0 to 1 " \
           "buffers and nothing else" in output
    assert "check_scan_enable:   smp_clk to core_clk: 1" in output
    assert "check_scan_enable:   flop_2_1  core_clk  from smp_clk" in output
    assert "check_scan_enable: PASS" in output


def test_inverted_scan_enable_fails(tmp_path):
    text = rewire(small_netlist(), "flop_5_1", "SCE", "scan_en_n")
    text = text.replace("endmodule", " sg13g2_inv_1 wrong (.A(scan_en_p2c), .Y(scan_en_n));\nendmodule")
    path, _ = small_description(tmp_path, text)
    code, output = run_script("check_scan_enable.py", path)
    assert code == 1
    assert "check_scan_enable: flop_5_1 SCE is not driven from scan_en through buffers only: " \
           "it passes wrong (sg13g2_inv_1)" in output
    assert "check_scan_enable: FAIL, 1 of 25 SCE pins are not driven from scan_en through buffers only" in output


# the chip's netlist

@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_chip_description_swap_fails(tmp_path):
    description = tmp_path / "scan_description.json"
    assert run_script("scan_description.py", NETLIST, "--output", description)[0] == 0
    content = json.loads(description.read_text())
    cells = content["chains"][3]["cells"]
    first, second = cells[500]["name"], cells[501]["name"]
    cells[500], cells[501] = cells[501], cells[500]
    swapped = tmp_path / "swapped.json"
    swapped.write_text(json.dumps(content))
    code, output = run_script("gate_scan.py", NETLIST, "--description", swapped, "--work", tmp_path / "work")
    assert code == 1
    assert f"gate_scan: chain 3 position 500: the description has {second} behind {cells[499]['name']}, " \
           f"the netlist feeds {first}" in output
    assert "gate_scan: FAIL, the netlist differs from the scan description" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_chip_scan_enable_from_test_mode_fails(tmp_path):
    description = tmp_path / "scan_description.json"
    assert run_script("scan_description.py", NETLIST, "--output", description)[0] == 0
    cells = json.loads(description.read_text())["chains"][6]["cells"]
    victim = [cell["name"] for cell in cells if cell["kind"] == "flop"][300]
    path = broken_copy(tmp_path, lambda text: [(victim, "SCE", "test_mode_p2c")])
    code, output = run_script("check_scan_enable.py", path, "--description", description,
                              "--list", tmp_path / "crossing.txt")
    assert code == 1
    assert f"check_scan_enable: {victim} SCE is not driven from scan_en through buffers only: " \
           f"it passes u_pad_test_mode (sg13g2_IOPadIn)" in output
    assert re.search(r"check_scan_enable: FAIL, 1 of \d+ SCE pins are not driven from scan_en", output)


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_chip_rising_retiming_fails(tmp_path):
    # the first retiming flop clocked from its inverter's input, on the head's rising edge
    description = tmp_path / "scan_description.json"
    assert run_script("scan_description.py", NETLIST, "--output", description)[0] == 0
    chains = json.loads(description.read_text())["chains"]
    retimed = [(chain["chain"], chain["cells"][0]) for chain in chains if chain["cells"][0]["kind"] == "retime"]
    assert retimed, "no chain of the netlist starts with a retiming flop"
    index, cell = retimed[0]
    netlist = gatesim.Netlist(NETLIST)
    clock = netlist.net(cell["inverter"], "A")
    path = broken_copy(tmp_path, lambda text: [(cell["name"], "CLK", clock)])
    code, output = run_script("scan_description.py", path, "--output", tmp_path / "broken.json")
    assert code == 1
    assert f"scan_description: FAIL, chain {index}: retiming flop {cell['name']} takes the rise of {cell['clock']}" \
        in output
    code, output = run_script("gate_scan.py", path, "--description", description, "--work", tmp_path / "work")
    assert code == 1
    assert f"gate_scan: chain {index} position 0: {cell['name']} has edge rise in the netlist, fall in the " \
           f"description" in output



# chain 7 behind two clock gates: flop_7_0 behind the outer one, flop_7_1 and flop_7_2 behind the
# inner one, which takes the outer one's gated clock as its own
def nested_gates(inner_enable="scan_en_p2c", outer_enable="scan_en_p2c"):
    text = small_netlist()
    text = rewire(text, "flop_7_0", "CLK", "outer_clk")
    text = rewire(text, "flop_7_1", "CLK", "inner_clk")
    text = rewire(text, "flop_7_2", "CLK", "inner_tree_clk")
    cells = (f" sg13g2_slgcp_1 outer_gate (.CLK(core_clk_p2c), .GATE(low), .SCE({outer_enable}), .GCLK(outer_clk));\n"
             f" sg13g2_slgcp_1 inner_gate (.CLK(outer_clk), .GATE(flop_7_0_q), .SCE({inner_enable}), "
             f".GCLK(inner_clk));\n"
             " sg13g2_buf_8 inner_tree (.A(inner_clk), .X(inner_tree_clk));\n")
    return text.replace("endmodule", cells + "endmodule")


def test_nested_gates_described(tmp_path):
    _, description = small_description(tmp_path, nested_gates())
    cells = description["chains"][7]["cells"]
    assert cells[0] == {"name": "flop_7_0", "kind": "flop", "master": "sg13g2_sdfrbp_1", "clock": "core_clk",
                        "edge": "rise", "gate": "outer_gate", "inverted": False}
    for cell in cells[1:]:
        assert (cell["clock"], cell["gate"], cell["gates"]) == ("core_clk", "inner_gate", ["inner_gate", "outer_gate"])
    assert all("gate" not in cell for chain in description["chains"][:7] for cell in chain["cells"])
    assert any(note.startswith("gate names the clock gate") for note in description["notes"])
    table = (tmp_path / "scan_description.txt").read_text()
    assert "3 chain cells behind 2 clock gates, 2 of them behind nested gates, at most 2 gates deep" in table


def test_nested_gates_shift(tmp_path):
    # the outer gate is never enabled and the inner one follows a flop, so only SCE opens them in shift
    lengths = [4 if chain == 6 else 3 for chain in range(8)]
    path = write_small(tmp_path, nested_gates(), lengths)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64, "--patterns", 4)
    assert code == 0
    assert "gate_scan: chain 7 shifts" in output
    assert "gate_scan: PASS, 8 of 8 chains shift, load and unload correctly" in output


def test_nested_gates_closed_fail(tmp_path):
    # with the inner gate's SCE tied low, its flops take no shift pulse
    lengths = [4 if chain == 6 else 3 for chain in range(8)]
    path = write_small(tmp_path, nested_gates(inner_enable="low"), lengths)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert re.search(r"gate_scan: chain 7 \(3 flops\): \d+ of \d+ bits of the continuous shift wrong", output)
    assert "gate_scan: FAIL, 7 of 8 chains shift, load and unload correctly" in output


def test_nested_gate_description_differs_fails(tmp_path):
    path, description = small_description(tmp_path, nested_gates())
    del description["chains"][7]["cells"][2]["gates"]
    (tmp_path / "scan_description.json").write_text(json.dumps(description))
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 7 position 2: flop_7_2 has gates ['inner_gate', 'outer_gate'] in the netlist, " \
           "None in the description" in output
    assert "gate_scan: FAIL, the netlist differs from the scan description" in output


def test_nested_gates_scan_enable(tmp_path):
    path, _ = small_description(tmp_path, nested_gates())
    code, output = run_script("check_scan_enable.py", path)
    assert code == 0
    assert "check_scan_enable: 27 SCE pins (25 scan flops, 2 clock gates) driven from scan_en through 0 to 0 " \
           "buffers and nothing else" in output


@pytest.mark.parametrize("enable, cells, reason", [
    ("low", "", "it passes u_tie (sg13g2_tielo)"),
    ("1'b1", "", "it is tied to 1'b1"),
    ("gated_enable", " sg13g2_and2_1 enable_logic (.A(scan_en_p2c), .B(test_mode_p2c), .X(gated_enable));\n",
     "it passes enable_logic (sg13g2_and2_1)"),
])
def test_gate_enable_not_from_scan_en_fails(tmp_path, enable, cells, reason):
    # the inner gate's SCE tied or driven by logic, while the description still reads the netlist
    text = nested_gates(inner_enable=enable).replace("endmodule", cells + "endmodule")
    path, _ = small_description(tmp_path, text)
    code, output = run_script("check_scan_enable.py", path)
    assert code == 1
    assert f"check_scan_enable: inner_gate SCE is not driven from scan_en through buffers only: {reason}" in output
    assert "check_scan_enable: FAIL, 1 of 27 SCE pins are not driven from scan_en through buffers only" in output


def test_gate_without_scan_enable_fails(tmp_path):
    # a latch gate with no SCE pin stays closed in shift while its enable is low
    text = nested_gates().replace("sg13g2_slgcp_1 outer_gate (.CLK(core_clk_p2c), .GATE(low), .SCE(scan_en_p2c),",
                                  "sg13g2_lgcp_1 outer_gate (.CLK(core_clk_p2c), .GATE(low),")
    assert "sg13g2_lgcp_1 outer_gate" in text
    path, _ = small_description(tmp_path, text)
    code, output = run_script("check_scan_enable.py", path)
    assert code == 1
    assert "check_scan_enable: outer_gate (sg13g2_lgcp_1) has no net on SCE" in output
    assert "check_scan_enable: FAIL, 1 of 27 SCE pins are not driven from scan_en through buffers only" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_chip_nested_gate_tied_fails(tmp_path):
    # the inner gate of the most flops behind two or more gates, its SCE tied low
    description = tmp_path / "scan_description.json"
    assert run_script("scan_description.py", NETLIST, "--output", description)[0] == 0
    chains = json.loads(description.read_text())["chains"]
    nested = [(cell["gate"], chain["chain"]) for chain in chains for cell in chain["cells"] if cell.get("gates")]
    assert nested, "no chain cell of the netlist is behind nested clock gates"
    gate = max({gate for gate, _ in nested}, key=lambda name: sum(entry[0] == name for entry in nested))
    victims = sorted({index for name, index in nested if name == gate})
    path = broken_copy(tmp_path, lambda text: [(gate, "SCE", tie_low(text))])
    code, output = run_script("check_scan_enable.py", path, "--description", description,
                              "--list", tmp_path / "crossing.txt")
    assert code == 1
    assert f"check_scan_enable: {gate} SCE is not driven from scan_en through buffers only: it passes" in output
    code, output = run_script("gate_scan.py", path, "--description", description, "--work", tmp_path / "work",
                              "--chains", tmp_path / "absent.json")
    assert code == 1
    for index in victims:
        assert re.search(rf"gate_scan: chain {index} \(\d+ flops\): \d+ of \d+ bits of the continuous shift wrong",
                         output)
    assert f"gate_scan: FAIL, {8 - len(victims)} of 8 chains shift, load and unload correctly" in output
