# One round of repair of revision 2's routed ECO on its extracted wires, as release 1.2's
# ECO stage repairs its own, in a session of its own: it reads the parasitics that
# flow/rev2_route.tcl extracted, and no detailed route follows an extraction in one session
# (the stage's third run stopped on DRT-1010 where one had). Every cell that stands keeps
# its place and takes its own master back after each repair step, so that repair adds only
# buffers, which are legalized into free sites.
# It writes its verdict to 5_4_eco_repair.txt: "clean" with nothing to repair, "unrepaired"
# when repair added no buffer, and otherwise "repaired" with the new guides for
# flow/rev2_route.tcl in 5_4_eco_repair_groute.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_4_eco_input.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/rev2_procs.tcl
dict for {corner scale} $::corner_scales {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
set verdict [open $::env(RESULTS_DIR)/5_4_eco_repair.txt w]
if {![eco_violations]} {
    puts "eco: the extracted wires leave nothing to repair"
    puts $verdict clean
    close $verdict
    exit
}

remove_fillers
set ::start_cells [dict create]
set ::start_masters [dict create]
foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
}
set ::start_nets [dict create]
foreach net [$block getNets] {
    dict set ::start_nets [$net getName] 1
}
set ::touched_nets [dict create]

source $::env(HOOKS)/global_route.tcl
block_macro_top_layers
global_route -start_incremental -verbose
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
repair_new_clock_slew 0.17 0
set repair_args {-skip_buffer_removal -skip_size_down -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -verbose}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
restore_start_masters
repair_timing -setup -setup_margin 0.05 {*}$repair_args
restore_start_masters
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
restore_start_masters
legalize_new_cells
global_connect

set added [new_insts]
if {[llength $added] == 0} {
    puts "eco: repair added no buffer: what is left stays for the sign-off to judge"
    puts $verdict unrepaired
    close $verdict
    exit
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched_nets [$net getName] 1
        }
    }
}
foreach net [crowding_nets $added 0.5] {
    dict set ::touched_nets [$net getName] 1
}
set routed_nets {}
foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed_nets $net
}
puts "eco: repair on the extracted wires added [llength $added] buffers, [llength $routed_nets] nets to route again"
set ::congestion_report $::env(REPORTS_DIR)/5_4_eco_repair_congestion.rpt
global_route -end_incremental -congestion_report_file $::congestion_report -verbose
guides_over_macros $routed_nets
puts "eco: [llength [nets_over_macros $routed_nets]] routed nets cross a memory"
source $::env(HOOKS)/post_global_route.tcl
write_db $::env(RESULTS_DIR)/5_4_eco_repair_groute.odb
puts $verdict "repaired [llength $added]"
close $verdict
