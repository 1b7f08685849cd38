# Detailed routing of revision 2's functional ECO, in a session of its own after
# flow/rev2_eco.tcl: its database holds the new guides of every net whose wires came out.
# Antenna repair, the filler cells and the extraction of the result follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_groute.odb 5_4_eco_input.sdc
set block [ord::get_db_block]

# extracted wires, as the sign-off takes them
set ::kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::corner_scales {slow 1.12 fast 0.88}

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_rules
    set nominal $::env(RESULTS_DIR)/$name.spef
    write_spef $nominal
    dict for {corner scale} $::corner_scales {
        set source [open $nominal r]
        set target [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                fcopy $source $target
                break
            }
            puts $target $line
        }
        close $source
        close $target
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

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
