import shutil
import subprocess
import sys
import tarfile
from concurrent.futures import ThreadPoolExecutor
from io import BytesIO
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "equiv_gating.py"
RELEASE = "501c669"

# write_addr of bank_ctrl loads on write_en
BANK_LOAD = "      if (write_en)\n        write_addr <= write_addr + 8'd1;\n"
BANK_RESET = "      write_addr   <= 8'd0;\n"
BANK_ANCHOR = "  always @(posedge clk or negedge rst_n) begin\n    if (!rst_n)\n      held <= 3'd0;\n"
BANK_GATED = """  wire write_addr_clk;

  clock_gate u_write_addr_gate (
    .clk     (clk),
    .enable  ({enable}),
    .scan_en (1'b0),
    .gclk    (write_addr_clk)
  );

  always @(posedge write_addr_clk or negedge rst_n) begin
    if (!rst_n)
      write_addr <= 8'd0;
    else
      write_addr <= write_addr + 8'd1;
  end

"""

# word_data_q of corr_lane loads on every cycle of the lane clock
LANE_RESET = "      word_data_q  <= 64'd0;\n"
LANE_LOAD = "      word_data_q  <= word_data;\n"
LANE_ANCHOR = "  assign take_word = word_valid_q & engaged;\n"
LANE_GATED = """  wire word_data_clk;

  clock_gate u_word_data_gate (
    .clk     (gclk),
    .enable  ({enable}),
    .scan_en (scan_en),
    .gclk    (word_data_clk)
  );

  always_ff @(posedge word_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data_q <= 64'd0;
    end else begin
      word_data_q <= word_data;
    end
  end

"""

# held_data of smp_port loads on full, a net the gate's enable pin also names
HELD_RESET = "      held_data        <= 64'd0;\n"
HELD_LOAD = "      held_data        <= shift;\n"
HELD_ANCHOR = "  // core side\n"
HELD_GATED = """  wire held_clk;

  clock_gate u_held_gate (
    .clk     (smp_clk),
    .enable  ({enable}),
    .scan_en (1'b0),
    .gclk    (held_clk)
  );

  always @(posedge held_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      held_data <= 64'd0;
    else
      held_data <= shift;
  end

"""


def edit(path, removals, anchor, insertion):
    text = path.read_text()
    for old in removals + [anchor]:
        assert text.count(old) == 1, f"{path.name} no longer holds {old!r}"
    for old in removals:
        text = text.replace(old, "")
    path.write_text(text.replace(anchor, insertion + anchor))


def gated_copy(release, folder, unit, enable):
    shutil.copytree(release, folder)
    if unit == "bank":
        edit(folder / "bank_ctrl.sv", [BANK_LOAD, BANK_RESET], BANK_ANCHOR, BANK_GATED.format(enable=enable))
    elif unit == "held":
        edit(folder / "smp_port.sv", [HELD_LOAD, HELD_RESET], HELD_ANCHOR, HELD_GATED.format(enable=enable))
    else:
        edit(folder / "corr_lane.sv", [LANE_LOAD, LANE_RESET], LANE_ANCHOR, LANE_GATED.format(enable=enable))
    return folder


def renamed_copy(release, folder):
    shutil.copytree(release, folder)
    path = folder / "bank_ctrl.sv"
    path.write_text(path.read_text().replace("write_addr", "write_address"))
    return folder


def run(gold, gate, work):
    result = subprocess.run([sys.executable, str(SCRIPT), str(gold), str(gate), "--work", str(work)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    root = tmp_path_factory.mktemp("equiv")
    archive = subprocess.run(["git", "-C", str(REPOSITORY), "archive", RELEASE, "rtl"],
                             stdout=subprocess.PIPE, check=True).stdout
    with tarfile.open(fileobj=BytesIO(archive)) as tar:
        tar.extractall(root / "release", filter="data")
    release = root / "release" / "rtl"
    (root / "empty").mkdir()
    cases = {
        "itself": release,
        "bank right": gated_copy(release, root / "bank_right", "bank", "write_en"),
        "bank wrong": gated_copy(release, root / "bank_wrong", "bank", "write_last"),
        "lane right": gated_copy(release, root / "lane_right", "lane", "1'b1"),
        "lane wrong": gated_copy(release, root / "lane_wrong", "lane", "word_valid"),
        "held right": gated_copy(release, root / "held_right", "held", "full"),
        "held wrong": gated_copy(release, root / "held_wrong", "held", "live"),
        "renamed": renamed_copy(release, root / "renamed"),
        "no sources": root / "empty",
    }
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(run, release, gate, root / name.replace(" ", "_"))
                   for name, gate in cases.items()}
        return {name: future.result() for name, future in futures.items()}


def test_release_against_itself(runs):
    code, output = runs["itself"]
    assert code == 0, output
    assert "equiv_gating: PASS" in output


@pytest.mark.parametrize("case", ["bank right", "lane right", "held right"])
def test_right_enable_passes(runs, case):
    code, output = runs[case]
    assert code == 0, output
    assert "equiv_gating: PASS" in output


@pytest.mark.parametrize("case, register", [("bank wrong", "u_core.u_bank_ctrl.write_addr"),
                                            ("lane wrong", "u_lane.word_data_q"),
                                            ("held wrong", "u_core.u_smp_port.held_data")])
def test_wrong_enable_fails(runs, case, register):
    code, output = runs[case]
    assert code == 1, output
    assert "equiv_gating: FAIL" in output
    unproven = [line for line in output.splitlines() if line.startswith("FAIL unproven")]
    assert unproven and all(register in line for line in unproven), output


def test_renamed_register_fails(runs):
    code, output = runs["renamed"]
    assert code == 1, output
    assert "FAIL unmatched gold register u_core.u_bank_ctrl.write_addr[" in output
    assert "FAIL unmatched gate register u_core.u_bank_ctrl.write_address[" in output


def test_missing_sources_fail(runs):
    code, output = runs["no sources"]
    assert code == 1, output
    assert "FAIL no .sv files" in output
