foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# the sign-off reads every mode after the clock tree, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_FLAT_SDC)
