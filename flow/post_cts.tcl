# The constraints are read again once the tree is built, so that repair sees propagated
# clocks, and the pad ports' hold against their clock pins.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# macros onto the register tree, leaves sized, clock gates hung, branches balanced, scan enable
# delayed at its pad
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
hang_macros
split_clock_fanout 8
report_clock_buffers
size_clock_buffers 0.12
foreach clock {core_clk smp_clk tck} {
    hang_gates $clock
}
repair_clock_slew 0.16
foreach clock {core_clk smp_clk tck} {
    balance_clock $clock
}
report_clock_buffers
delay_scan_enable 0.3
global_connect
detailed_placement
estimate_parasitics -placement

repair_timing_helper

# buffer chains from the setup repair out again, and hold repaired where they held it
source $::env(PROJECT_DIR)/flow/buffer_chains.tcl
if {[remove_buffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
