import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import rev2_frozen  # noqa: E402

PATCH = """set eco_flops {
    {{u_core.u_squarer.epoch_shift\\[0\\]$_DFF_PN0_} sg13g2_dfrbpq_1 flop}
    {{u_core.g_lane\\[1\\].u_lane.part_second_i3\\[11\\]$_DFF_PN0_} sg13g2_dfrbpq_1 flop}
}
"""


def test_a_new_register_outside_the_fixed_patterns_gets_a_pattern_of_its_own():
    flops = rev2_frozen.new_flops(PATCH)
    assert flops == ["u_core.u_squarer.epoch_shift[0]$_DFF_PN0_", "u_core.g_lane[1].u_lane.part_second_i3[11]$_DFF_PN0_"]
    patterns = rev2_frozen.sink_patterns(flops)
    assert patterns == rev2_frozen.NEW_SINKS + ["u_core.g_lane[1].u_lane.part_second_i3[11]$_DFF_PN0_"]


def test_unparsed_register_row_fails():
    with pytest.raises(rev2_frozen.PatchError, match="unparsed line in eco_flops"):
        rev2_frozen.new_flops("set eco_flops {\n    {u_core.x sg13g2_dfrbpq_1}\n}\n")


def test_missing_register_list_fails():
    with pytest.raises(rev2_frozen.PatchError, match="no list eco_flops"):
        rev2_frozen.new_flops("set eco_cells {}\n")
