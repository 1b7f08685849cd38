import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")
BAD = os.path.join(HERE, "bad_floorplan.json")


def run_check(facts):
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        json.dump(facts, handle)
    try:
        result = subprocess.run([sys.executable, CHECK, handle.name], capture_output=True, text=True)
    finally:
        os.unlink(handle.name)
    print(result.stdout)
    return result.returncode, result.stdout


def bad_facts():
    with open(BAD) as handle:
        return json.load(handle)


def test_bad_floorplan_fails():
    code, output = run_check(bad_facts())
    assert code == 1
    assert "check_floorplan: FAIL, first in hold buffers; failing: hold buffers, keep-out, macro overlap, regions, scan chains" in output
    assert "hold buffers take 4300 hold buffers of 52000 um2, 9.07% of the cell area, limit 8.0%" in output
    assert "macro u_core.g_acc[1].u_sram.u_macro at (1197.0 1620.0) to (1900.0 1757.0) enters the keep-out" in output
    assert "to u_core.u_smp_port.count[0] (smp_clk) without a lockup latch" in output
    assert "chain lengths 2 to 4 scan cells differ by 50.0%, more than 2%" in output


def repaired_facts():
    facts = bad_facts()

    # accumulator 1 back below the keep-out, 130 um above accumulator 0
    for inst in facts["instances"]:
        if inst["name"] == "u_core.g_acc[1].u_sram.u_macro":
            inst["box"] = [1197, 1352, 1900, 1489]

    # a lockup latch where chain 3 leaves core_clk, and two more flops on chain 7
    chains = {chain["index"]: chain for chain in facts["chains"]}
    chains[3]["elements"].insert(2, {"name": "scan_lockup_3_0", "kind": "latch",
                                     "clock": "core_clk", "edge": "rise"})
    for bit in (2, 3):
        chains[7]["elements"].append({"name": f"u_core.u_mbist_ctrl.state[{bit}]", "kind": "flop",
                                      "clock": "core_clk", "edge": "rise"})

    # a retiming flop ahead of every rising core_clk head
    for index in (1, 2, 3, 4, 5, 7):
        chains[index]["elements"].insert(0, {"name": f"scan_retime_{index}", "kind": "retime",
                                             "clock": "core_clk", "edge": "fall"})

    # a fifth scan cell on the chains without a retiming flop
    for index in (0, 6):
        chains[index]["elements"].append({"name": f"u_core.u_loop_engine.spare[{index}]", "kind": "flop",
                                          "clock": "core_clk", "edge": "rise"})

    # hold repair within its share of the cell area
    facts["hold_buffer_area"] = 20000.0
    return facts


def chain_of(facts, index):
    return next(chain for chain in facts["chains"] if chain["index"] == index)


def test_repaired_floorplan_passes():
    code, output = run_check(repaired_facts())
    assert code == 0
    assert "pass scan chains: 8 chains of 5 to 5 scan cells, 3 lockup latches, 6 of the cells head retiming flops" \
        in output
    assert "check_floorplan: PASS" in output


def test_retiming_flop_counts_in_balance():
    # six chains of four flops behind a retiming flop against two of four flops alone: 20% apart
    facts = repaired_facts()
    for index in (0, 6):
        chain_of(facts, index)["elements"].pop()
    code, output = run_check(facts)
    assert code == 1
    assert "chain lengths 4 to 5 scan cells differ by 20.0%, more than 2%" in output


# head retiming, one fault at a time

def test_head_without_retiming_fails():
    facts = repaired_facts()
    chain_of(facts, 4)["elements"].pop(0)
    code, output = run_check(facts)
    assert code == 1
    assert "chain 4: head u_core.u_squarer.sum[0] (core_clk, rise) takes smp_data[4] without a retiming flop" \
        in output
    assert "check_floorplan: FAIL, first in scan chains; failing: scan chains" in output


def test_retiming_behind_the_head_fails():
    facts = repaired_facts()
    elements = chain_of(facts, 5)["elements"]
    elements.insert(2, elements.pop(0))
    code, output = run_check(facts)
    assert code == 1
    assert "chain 5: retiming flop scan_retime_5 stands at position 2 ahead of flop u_core.u_loop_engine.rate[2], " \
           "not directly ahead of the first flop" in output
    assert "chain 5: head u_core.u_loop_engine.rate[0] (core_clk, rise) takes smp_data[5] without a retiming flop" \
        in output


def test_retiming_ahead_of_a_latch_fails():
    facts = repaired_facts()
    elements = chain_of(facts, 0)["elements"]
    elements.insert(2, {"name": "scan_retime_0", "kind": "retime", "clock": "smp_clk", "edge": "fall"})
    code, output = run_check(facts)
    assert code == 1
    assert "chain 0: retiming flop scan_retime_0 stands at position 2 ahead of latch scan_lockup_0_0, " \
           "not directly ahead of the first flop" in output


def test_retiming_on_another_clock_fails():
    facts = repaired_facts()
    chain_of(facts, 7)["elements"][0]["clock"] = "tck"
    code, output = run_check(facts)
    assert code == 1
    assert "chain 7: retiming flop scan_retime_7 (tck) is ahead of u_core.u_mbist_ctrl.state[0] (core_clk, rise), " \
           "not a rising flop of its own clock" in output


def test_rising_retiming_fails():
    facts = repaired_facts()
    chain_of(facts, 2)["elements"][0]["edge"] = "rise"
    code, output = run_check(facts)
    assert code == 1
    assert "chain 2: retiming flop scan_retime_2 takes the rise of core_clk, not its falling edge" in output


def test_retiming_ahead_of_a_sample_head_fails():
    facts = repaired_facts()
    chain_of(facts, 0)["elements"].insert(0, {"name": "scan_retime_0", "kind": "retime",
                                              "clock": "smp_clk", "edge": "fall"})
    code, output = run_check(facts)
    assert code == 1
    assert "chain 0: retiming flop scan_retime_0 is ahead of a smp_clk head, which takes its scan input from the pin" \
        in output


if __name__ == "__main__":
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            test()
    print("test_check_floorplan: every case behaves")
