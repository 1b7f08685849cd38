# Detailed routing of revision 2's functional ECO, in a session of its own after
# flow/rev2_eco.tcl or a repair round of flow/rev2_repair.tcl (ECO_ROUTE_INPUT): its database
# holds the new guides of every net whose wires came out.
# Antenna repair, the filler cells and the extraction of the result follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 5_4_eco_input.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/rev2_procs.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# The database is written before the extraction, which drops the router's patches (release
# 1.2's ECO stage, run P13).
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: after"
extract 5_4_eco
