foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# propagated clocks, as the sign-off reads every mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] \
    $::env(HANDOFF_MODEL)
