include = ["signoff/geneseo_trk_rev2.limits.toml", "signoff/geneseo_trk_rev2.frozen.toml"]
name = "geneseo_trk_rev2"
design = "eco/design.json"
patience = 4

[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/geneseo_trk/rev2/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/geneseo_trk/rev2/6_final.odb"
gds = "$work/results/ihp-sg13g2/geneseo_trk/rev2/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched in after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.*u_gate.GATE"]
modes = ["shift", "capture"]
reason = "in test mode every clock gate is held open in reset straight from the pin, which the tester keeps steady while it clocks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that every reset comes straight from the pin, which the tester keeps steady while it clocks"

# pins
[[crossing]]
scheme = "synchroniser"
from = ["epoch"]
reason = "epoch pin, two-flop synchronizer in the sample domain"

[[crossing]]
scheme = "other"
from = ["smp_data"]
to = ["u_core.u_smp_port.shift"]
modes = ["shift"]
reason = "the sample pads are the scan inputs in shift, where the tester drives every clock in phase with them"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_ring.*", "u_core.u_tap_ctrl.idcode_shift"]
to = ["scan_out"]
modes = ["shift", "capture"]
reason = "chains that end on tck flops, strobed by the tester only while shifting with every clock in phase; which register-ring flop ends a chain follows placement"

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_port.toggle", "u_core.u_reg_ring.request_toggle", "u_core.u_reg_ring.start_toggle",
        "u_core.u_reg_ring.response_toggle", "u_core.u_reg_ring.status_toggle", "u_core.u_reg_ring.status_ack"]
reason = "handshake toggles, two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ctrl_regs.packer_reset", "u_core.u_reg_ring.core_ready_q"]
reason = "control levels that change rarely, two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_port.held_data", "u_core.u_smp_port.held_mark", "u_core.u_smp_port.held_mark_sample",
        "u_core.u_smp_port.held_dropped", "u_core.u_smp_port.held_restart"]
to = ["u_core.u_smp_port.word_data", "u_core.u_smp_port.word_mark", "u_core.u_smp_port.word_mark_sample",
      "u_core.u_smp_port.word_mark_dropped", "u_core.u_smp_port.word_restart"]
reason = "sample word held for eight sample clocks, taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.req_we", "u_core.u_reg_ring.req_addr", "u_core.u_reg_ring.req_wdata"]
reason = "ring request held by the tap until its response, used only in the cycle the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.response_data"]
to = ["u_core.u_reg_ring.result_data"]
reason = "response held by the core until the next request, taken when the synchronized response toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.status_held"]
to = ["u_core.u_reg_ring.status_copy"]
reason = "self-test status held by the core until acknowledged, taken when the synchronized status toggle changes"

# the specification gives TDO one budget whatever the mode; the locked
# limits name only func and mbist, where the TAP can run
[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 22.0]

# The board load of 10 pF lies above the output pads' own 2.1 pF limit, inside the
# 15 pF range of their delay tables.
[[timing.macro_pin]]
name = ["g_scan_out[0].u_pad/pad", "g_scan_out[1].u_pad/pad", "g_scan_out[2].u_pad/pad",
        "g_scan_out[3].u_pad/pad", "g_scan_out[4].u_pad/pad", "g_scan_out[5].u_pad/pad",
        "g_scan_out[6].u_pad/pad", "g_scan_out[7].u_pad/pad", "u_pad_tdo/pad"]
reason = "output pad driving the board load given by the specification"

# Release 1.1 drew 81.18 mW on the workload and release 1.2 53.86 mW; revision 2 keeps the
# power goal that release 1.2 met.
[[goal]]
figure = "power_mw"
max = 61.0

# Bounds of the functional ECO, set from the patch's synthesized size before the ECO's first
# complete run: 1,049 cells of the patch and up to 450 repair buffers, the 436 start cells
# that it leaves without a load, no start cell moved, and about 1,050 new nets with the moved
# pins and the new clock, scan and repair connections.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 436

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
