include = "signoff/geneseo_trk.limits.toml"
design = "design.json"
patience = 4

[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/geneseo_trk/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/geneseo_trk/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/geneseo_trk/base/6_final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset pin, synchronized into each domain with asynchronous assertion"

[[crossing]]
scheme = "synchroniser"
from = ["epoch"]
reason = "epoch pin, two-flop synchronizer in the sample domain"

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
