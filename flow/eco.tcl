# Post-route repair on the routed database: setup, hold and the electrical limits on
# extracted parasitics, then the changed nets routed again. It takes the last violations;
# the tree and the placement are fixed in their own stages. The flow constraints time every
# mode at once: functional clocks with scan enable held to its shift hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set block [ord::get_db_block]

# Extraction with the kit's rules, and the slow and fast corners at 1.12 and 0.88 times the
# nominal capacitance, as the sign-off takes them. With the platform's rules at nominal, run
# P11's worst setup path read -0.118 ns against the sign-off's -0.518.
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

puts "eco: before"
extract 5_4_eco_before

# cells and nets as routed, to find what repair changes
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# every net of a new, moved, resized or removed cell loses its wires
set dirty [dict create]
dict for {name was} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        foreach net [lindex $was 3] {
            dict set dirty $net 1
        }
        continue
    }
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]]
    if {$now ne $was} {
        foreach net [lindex $now 3] {
            dict set dirty $net 1
        }
        foreach net [lindex $was 3] {
            dict set dirty $net 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set dirty [[$iterm getNet] getName] 1
            }
        }
    }
}
# The router reads back some of its own wires as non-orthogonal and stops (DRT-1010 on
# run P11's database, at SRAM and pad pins). Every such wire holds an extended point, so the
# nets with one are routed again as well (2,342 of them in run P11).
proc extended_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$op == $::odb::dbWireDecoder_POINT_EXT} {
            return 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [extended_wire [$net getWire]]} {
        dict set dirty [$net getName] 1
    }
}
set rerouted 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, $rerouted nets to route again"

global_route -end_incremental
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after"
extract 5_4_eco
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
