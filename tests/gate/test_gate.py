import json
import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)

import gate_mbist  # noqa: E402
import gate_scan  # noqa: E402
import gatesim  # noqa: E402

NETLIST = os.environ.get("GATE_NETLIST", "")
CHAINS = os.environ.get("GATE_CHAINS", "")
CHAIN_COUNT = 8

# a missing netlist fails the gate-level tests rather than skipping them
@pytest.fixture
def needs_netlist():
    assert os.path.isfile(NETLIST), f"GATE_NETLIST names no netlist: '{NETLIST}'"


def run_script(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# one pin of one instance moved to another net
def rewire(text, instance, pin, net):
    start = re.search(r"^\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\(", text, re.M)
    assert start, f"no instance {instance}"
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.%s\([^;]*?\)" % pin, lambda _: f".{pin}({escaped(net)})",
                               text[start.start():end], 1)
    assert count == 1, f"no pin {pin} on {instance}"
    return text[:start.start()] + statement + text[end:]


def tie_low(text):
    return re.search(r"sg13g2_tielo\s+\S+\s*\(\.L_LO\((\\\S+ |[\w$]+)\)\)", text).group(1).strip().lstrip("\\")


# a small chip: eight chains of three flops, a fourth flop on chain 6, a lockup latch on chain 1,
# a clock through a small tree on chain 3, a retiming flop ahead of each chain in retimed and a
# lockup latch and a tck flop, whose D is tied high, behind each chain in tck_tail

def small_netlist(dead_scan_enable=None, retimed=(), tck_tail=()):
    lines = ["module geneseo_trk (core_clk, smp_clk, smp_data, tck, tms, tdi, tdo, rst_n, epoch, scan_en,",
             "    test_mode, scan_out);",
             " input core_clk, smp_clk, tck, tms, tdi, rst_n, epoch, scan_en, test_mode;",
             " input [7:0] smp_data;", " output tdo;", " output [7:0] scan_out;",
             " wire [7:0] smp_data_p2c;", " wire [7:0] scan_out_c2p;"]
    for port in ("core_clk", "smp_clk", "rst_n", "scan_en", "test_mode") + (("tck",) if tck_tail else ()):
        lines.append(f" sg13g2_IOPadIn u_pad_{port} (.pad({port}), .p2c({port}_p2c));")
    lines.append(" sg13g2_tielo u_tie (.L_LO(low));")
    lines.append(" sg13g2_buf_1 u_tree_0 (.A(core_clk_p2c), .X(tree_0));")
    lines.append(" sg13g2_buf_1 u_tree_1 (.A(tree_0), .X(tree_1));")
    lines.append(" sg13g2_buf_1 u_tree_2 (.A(tree_1), .X(tree_clk));")
    lines.append(" sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(low), .c2p_en(low));")
    for chain in range(CHAIN_COUNT):
        lines.append(f" sg13g2_IOPadIn \\g_smp_data[{chain}].u_pad  (.pad(smp_data[{chain}]), "
                     f".p2c(smp_data_p2c[{chain}]));")
        previous = f"smp_data_p2c[{chain}]"
        if chain in retimed:
            name = f"scan_retime_{chain}"
            lines.append(f" sg13g2_inv_2 {name}_clock (.A(core_clk_p2c), .Y({name}_clock_net));")
            lines.append(f" sg13g2_tiehi {name}_high (.L_HI({name}_high_net));")
            lines.append(f" sg13g2_sdfrbpq_1 {name} (.CLK({name}_clock_net), .D(low), .SCD({previous}), "
                         f".SCE(scan_en_p2c), .RESET_B({name}_high_net), .Q({name}_q));")
            previous = f"{name}_q"
        for index in range(4 if chain == 6 else 3):
            name = f"flop_{chain}_{index}"
            enable = "low" if (chain, index) == dead_scan_enable else "scan_en_p2c"
            clock = "smp_clk_p2c" if chain == 1 and index == 0 else "core_clk_p2c"
            # three tree buffers ahead of one clock pin, where flops without an output delay race
            if (chain, index) == (3, 2):
                clock = "tree_clk"
            lines.append(f" sg13g2_sdfrbp_1 {name} (.CLK({clock}), .D(low), .SCD({previous}), .SCE({enable}), "
                         f".RESET_B(rst_n_p2c), .Q({name}_q));")
            previous = f"{name}_q"
            if chain == 1 and index == 0:
                lines.append(f" sg13g2_dllrq_1 scan_lockup_1_0 (.D({previous}), .GATE_N(smp_clk_p2c), "
                             f".RESET_B(rst_n_p2c), .Q(lockup_q));")
                previous = "lockup_q"
        if chain in tck_tail:
            lines.append(f" sg13g2_dllrq_1 scan_lockup_{chain}_1 (.D({previous}), .GATE_N(core_clk_p2c), "
                         f".RESET_B(rst_n_p2c), .Q(lockup_{chain}_q));")
            lines.append(f" sg13g2_tiehi tie_{chain} (.L_HI(high_{chain}));")
            lines.append(f" sg13g2_sdfrbp_1 flop_{chain}_tck (.CLK(tck_p2c), .D(high_{chain}), .SCD(lockup_{chain}_q), "
                         f".SCE(scan_en_p2c), .RESET_B(rst_n_p2c), .Q(flop_{chain}_tck_q));")
            previous = f"flop_{chain}_tck_q"
        # chain 4 reaches its pad through an assignment, as a netlist writer may leave one
        output = f"chain_{chain}_out" if chain == 4 else f"scan_out_c2p[{chain}]"
        lines.append(f" sg13g2_and2_1 gate_{chain} (.A({previous}), .B(test_mode_p2c), .X({output}));")
        if chain == 4:
            lines.append(f" assign scan_out_c2p[{chain}] = {output};")
        lines.append(f" sg13g2_IOPadOut16mA \\g_scan_out[{chain}].u_pad  (.pad(scan_out[{chain}]), "
                     f".c2p(scan_out_c2p[{chain}]));")
    return "\n".join(lines + ["endmodule", ""])


def small_record(lengths, retimed=(), tck_tail=()):
    chains = []
    for chain, length in enumerate(lengths):
        cells = [{"name": f"flop_{chain}_{index}", "kind": "flop", "clock": "core_clk", "edge": "rise"}
                 for index in range(length)]
        if chain in retimed:
            cells.insert(0, {"name": f"scan_retime_{chain}", "kind": "retime", "clock": "core_clk", "edge": "fall",
                             "inverter": f"scan_retime_{chain}_clock"})
        if chain in tck_tail:
            cells.append({"name": f"scan_lockup_{chain}_1", "kind": "lockup", "clock": "core_clk"})
            cells.append({"name": f"flop_{chain}_tck", "kind": "flop", "clock": "tck", "edge": "rise"})
        chains.append({"chain": chain, "scan_in": f"smp_data[{chain}]", "scan_out": f"scan_out[{chain}]",
                       "length": length + (chain in tck_tail), "lockup_latches": int(chain == 1) + (chain in tck_tail),
                       "cells": cells})
    return {"scan_enable_net": "scan_en_p2c", "chains": chains}


def write_small(folder, netlist, lengths, retimed=(), tck_tail=()):
    path = folder / "small.v"
    path.write_text(netlist)
    (folder / "scan_chains.json").write_text(json.dumps(small_record(lengths, retimed, tck_tail)))
    code, _ = run_script("scan_description.py", path, "--output", folder / "scan_description.json")
    assert code == 0
    return path


def test_small_chains_shift(tmp_path):
    lengths = [4 if chain == 6 else 3 for chain in range(CHAIN_COUNT)]
    path = write_small(tmp_path, small_netlist(), lengths)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 0
    assert "gate_scan: 2 patterns loaded and unloaded in 4 shift cycles each, inputs 16 ns after the rising edge " \
           "(captures: tck, no pulse), 50 flop values compared; 0 of 0 tck flop values kept" in output
    assert "gate_scan: PASS, 8 of 8 chains shift, load and unload correctly, 3 to 4 flops (25 in all, " \
           "1 lockup latches, 0 head retiming flops), 4 shift cycles a load" in output


RETIMED = (3, 5, 6)


def retimed_small(folder):
    lengths = [4 if chain == 6 else 3 for chain in range(CHAIN_COUNT)]
    return write_small(folder, small_netlist(retimed=RETIMED, tck_tail=(6,)), lengths, RETIMED, (6,))


@pytest.mark.parametrize("delay", [16, 1])
def test_retimed_chains_shift(tmp_path, delay):
    # chain 6 holds a retiming flop, four core_clk flops, a lockup latch and a tck flop: six shift cycles
    path = retimed_small(tmp_path)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64,
                              "--input-delay", delay, "--patterns", 4)
    assert code == 0
    assert "gate_scan: chain 5 matches the description, 3 flops and 0 lockup latches, retimed at its head, " \
           "4 shift cycles" in output
    assert "gate_scan: chain 6 matches the description, 5 flops and 1 lockup latches, retimed at its head, " \
           "6 shift cycles" in output

    # in a continuous shift the retiming flop takes its bit in the cycle the input changes
    assert re.search(r"gate_scan: chain 3 shifts \d+ bits through 3 flops, out after exactly 3 cycles", output)
    assert re.search(r"gate_scan: chain 6 shifts \d+ bits through 5 flops, out after exactly 5 cycles", output)

    # the tck flop is compared after the captures without a pulse alone
    assert f"gate_scan: 4 patterns loaded and unloaded in 6 shift cycles each, inputs {delay} ns after the rising " \
           f"edge (captures: tck, no pulse, tck, no pulse), 102 flop values compared" in output
    assert "gate_scan: PASS, 8 of 8 chains shift, load and unload correctly, 3 to 5 flops (26 in all, " \
           "2 lockup latches, 3 head retiming flops), 6 shift cycles a load" in output


def test_old_model_fails(tmp_path):
    # Loads of five shift cycles, the flops of chain 6 without its retiming flop, as the first model
    # had it. The bit applied in the cycle that raises scan_en meets no falling edge of core_clk, so
    # the last flop of chain 6 takes the retiming flop's old value after every capture.
    lengths = [4 if chain == 6 else 3 for chain in range(CHAIN_COUNT)]
    path = write_small(tmp_path, small_netlist(retimed=RETIMED), lengths, RETIMED)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64,
                              "--patterns", 3, "--shift-cycles", 4)
    assert code == 1
    assert "gate_scan: loads take 4 shift cycles, fewer than the 5 that chains 6 need" in output
    assert re.search(r"gate_scan: chain 6 shifts \d+ bits through 4 flops, out after exactly 4 cycles", output)
    assert "chain 6, pattern 1" not in output
    for pattern, capture in ((2, "no pulse"), (3, "tck")):
        assert f"gate_scan: chain 6, pattern {pattern} (capture by {capture}): 1 flops unload another value than " \
               f"they were loaded with, first flop_6_3 at position 4" in output
    assert "gate_scan: FAIL, 7 of 8 chains shift, load and unload correctly" in output

    # with five cycles the same netlist passes
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64, "--patterns", 3)
    assert code == 0


def test_retiming_missing_from_record_fails(tmp_path):
    lengths = [4 if chain == 6 else 3 for chain in range(CHAIN_COUNT)]
    path = write_small(tmp_path, small_netlist(retimed=(5,)), lengths)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 5 has the retiming flops scan_retime_5 in the netlist, none in the record" in output
    assert "gate_scan: FAIL, 8 of 8 chains shift, load and unload correctly" in output


def test_broken_small_chains_fail(tmp_path):
    # chain 2 loses its scan enable at its middle flop, and the record misses a flop on chain 6
    path = write_small(tmp_path, small_netlist(dead_scan_enable=(2, 1)), [3] * CHAIN_COUNT)
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--bits", 64)
    assert code == 1
    assert "gate_scan: chain 6 has 4 flops in the netlist, 3 in the record" in output
    assert re.search(r"gate_scan: chain 2 \(3 flops\): \d+ of \d+ bits of the continuous shift wrong", output)
    assert "gate_scan: chain 2, pattern 1 (capture by tck): " in output
    assert "gate_scan: FAIL, 7 of 8 chains shift, load and unload correctly" in output


# broken copies of the chip's netlist

def broken_copy(folder, edits):
    with open(NETLIST) as handle:
        text = handle.read()
    for instance, pin, net in edits(text):
        text = rewire(text, instance, pin, net)
    path = folder / "broken.v"
    path.write_text(text)
    return path


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_scan_enable_lost_fails(tmp_path):
    description = tmp_path / "scan_description.json"
    assert run_script("scan_description.py", NETLIST, "--output", description)[0] == 0
    chain = gate_scan.load_description(description)[5]
    victim = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"][400]
    path = broken_copy(tmp_path, lambda text: [(victim, "SCE", tie_low(text))])
    record = CHAINS or os.path.join(os.path.dirname(os.path.abspath(NETLIST)), "scan_chains.json")
    code, output = run_script("gate_scan.py", path, "--work", tmp_path / "work", "--chains", record,
                              "--description", description)
    assert code == 1
    assert re.search(r"gate_scan: chain 5 \(\d+ flops\): \d+ of \d+ bits of the continuous shift wrong", output)
    assert "gate_scan: FAIL, 7 of 8 chains shift, load and unload correctly" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_chip_old_model_fails(tmp_path):
    # loads as long as the longest retimed chain's flops alone, as the first model had them
    description = tmp_path / "scan_description.json"
    assert run_script("scan_description.py", NETLIST, "--output", description)[0] == 0
    retimed = [chain for chain in gate_scan.load_description(description) if chain["retiming_flops"]]
    assert retimed, "no chain of the netlist starts with a retiming flop"
    chain = max(retimed, key=lambda chain: chain["scan_cells"])
    code, output = run_script("gate_scan.py", NETLIST, "--work", tmp_path / "work", "--description", description,
                              "--chains", tmp_path / "absent.json", "--shift-cycles", chain["length"])
    assert code == 1
    assert f"gate_scan: chain {chain['chain']}, pattern 2 (capture by no pulse): " in output
    assert "gate_scan: FAIL" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_floating_controls_fail(tmp_path):
    # the tdo pad's enable and one accumulator port's memory enable left open
    path = broken_copy(tmp_path, lambda text: [("u_pad_tdo", "c2p_en", "open_tdo_enable"),
                                               ("u_core.g_acc[1].u_sram.u_macro", "B_MEN", "open_memory_enable")])
    code, output = run_script("gate_xcheck.py", path, "--work", tmp_path / "work")
    assert code == 1
    assert "gate_xcheck: tdo unknown outside Shift-IR and Shift-DR, first at" in output
    assert "gate_xcheck: u_core.g_acc[1].u_sram.u_macro B_MEN, first at" in output
    assert "gate_xcheck: FAIL" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_stuck_bank_bit_fails(tmp_path):
    # bit 5 of bank 2's read data held low behind the macro
    netlist = gatesim.Netlist(NETLIST)
    bit = netlist.instances["u_core.g_bank[2].u_sram.u_macro"][1]["A_DOUT"][-6]
    load, pin = netlist.buffered_loads(bit)[0]
    path = broken_copy(tmp_path, lambda text: [(load, pin, tie_low(text))])
    code, output = run_script("gate_mbist.py", path, "--work", tmp_path / "work", "--manual", MANUAL)
    assert code == 1
    assert "gate_mbist: bank 2        fail  status bit  5" in output
    assert "gate_mbist: FAIL, 8 of 9 macros passed MBIST" in output


# copies of the self-test manual with one edit each

# GATE_MANUAL names the manual of another revision, with its own IDCODE
MANUAL = os.environ.get("GATE_MANUAL") or os.path.join(HERE, "..", "..", "doc", "mbist.rst")


def edited_manual(folder, *edits):
    with open(MANUAL) as handle:
        text = handle.read()
    for old, new in edits:
        assert text.count(old) >= 1, f"no '{old}' in the manual"
        text = text.replace(old, new)
    path = folder / "mbist.rst"
    path.write_text(text)
    return path


def test_manual_disagreement_fails(tmp_path):
    # the sequence shifts a code that the instruction table does not give for MBIST
    manual = edited_manual(tmp_path, ("IR scan MBIST              10  0011", "IR scan MBIST              10  0111"))
    code, output = run_script("gate_mbist.py", tmp_path / "absent.v", "--work", tmp_path / "work",
                              "--manual", manual)
    assert code == 1
    assert "gate_mbist: FAIL, manual: step 7 shifts 0111 for MBIST, whose code is 0011" in output


def test_manual_early_capture_fails(tmp_path):
    # 60 TCK cycles taken from the wait before step 12, which then captures before done is certain
    manual = edited_manual(tmp_path, ("9    Run-Test/Idle              380", "9    Run-Test/Idle              300"),
                           ("11   Run-Test/Idle              20", "11   Run-Test/Idle              40"),
                           ("sequence, TCK cycles                         569",
                            "sequence, TCK cycles                         509"))
    code, output = run_script("gate_mbist.py", tmp_path / "absent.v", "--work", tmp_path / "work",
                              "--manual", manual)
    assert code == 1
    assert "gate_mbist: FAIL, manual: step 12 expects done at capture edge 364, before edge 392" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_wrong_idcode_fails(tmp_path):
    # part number 0x0E51 in the fields and in both reads
    idcode = gate_mbist.Manual(MANUAL).idcode
    wrong = idcode | 0x1000
    manual = edited_manual(tmp_path, ("27:12 part number  ``0x0E50``", "27:12 part number  ``0x0E51``"),
                           (f"0x{idcode:08X}  IDCODE", f"0x{wrong:08X}  IDCODE"))
    code, output = run_script("gate_mbist.py", NETLIST, "--work", tmp_path / "work", "--manual", manual)
    assert code == 1
    assert f"gate_mbist: step 4 captured 0x{idcode:08X} from IDCODE, the manual gives 0x{wrong:08X}" in output


@pytest.mark.gate
@pytest.mark.usefixtures("needs_netlist")
def test_wrong_instruction_code_fails(tmp_path):
    # MBIST given the unlisted code 0100 in the instruction table and the sequence, which selects BYPASS
    manual = edited_manual(tmp_path, ("MBIST       0011", "MBIST       0100"),
                           ("IR scan MBIST              10  0011", "IR scan MBIST              10  0100"))
    code, output = run_script("gate_mbist.py", NETLIST, "--work", tmp_path / "work", "--manual", manual)
    assert code == 1
    assert "gate_mbist: step 8 captured 0x0002 from MBIST, the manual gives 0x0000" in output
    assert "gate_mbist: step 12 captured 0x0000 from MBIST, the manual gives 0x2002" in output
    assert "gate_mbist: FAIL, 0 of 9 macros passed MBIST" in output
