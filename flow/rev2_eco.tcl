# Functional ECO of revision 2 on the routed database of release 1.2's design (main's, with the
# core ring 5 um apart). The patch comes from
# scripts/eco_patch.py, which compares the synthesized netlists of both revisions: cells
# to add with their nets, start pins that move to a new net, and start cells left dead.
# Every start cell stays where it is; the new cells go into free sites near their loads.
source $::env(SCRIPTS_DIR)/load.tcl
set constraints [open $::env(RESULTS_DIR)/5_4_eco_input.sdc w]
puts $constraints "set ::clock_tree_built 1\nsource $::env(FLOW_SDC)"
close $constraints
load_design 5_4_start.odb 5_4_eco_input.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/rev2_procs.tcl

# start state
set ::start_cells [dict create]
foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set ::start_nets [dict create]
foreach net [$block getNets] {
    dict set ::start_nets [$net getName] 1
}

# No extraction before the route: OpenRCX orders the start's wires into paths that the
# detailed router then rejects (DRT-1010 on 55 nets in the stage's third run). The
# start's slacks are release 1.2's sign-off figures. flow/rev2_route.tcl extracts the
# routed result.

# The flow's metal fill and the filler cells come out, and go in again once the new
# cells are placed and routed.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
remove_fillers
puts "eco: $fills fill shapes removed"
source $::env(HOOKS)/global_route.tcl
block_macro_top_layers
puts "eco: global route of the start begins [clock format [clock seconds] -format %T]"
global_route -start_incremental -verbose
puts "eco: global route of the start ends [clock format [clock seconds] -format %T]"

# patch
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_connect {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 941 "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 942 "eco: no pin $pin on $inst_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
    dict set ::touched_nets $net_name 1
}

# the synthesized flop and its scan twin, which has the same pins and the scan pair
set eco_scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1}
set ::touched_nets [dict create]
set new_cells {}
foreach name $eco_nets {
    eco_net $name
}
foreach cell [concat $eco_cells $eco_flops] {
    lassign $cell name master
    if {[dict exists $eco_scan_masters $master]} {
        set master [dict get $eco_scan_masters $master]
    }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 943 "eco: no master $master"
    }
    odb::dbInst_create $block $lib_master $name
    lappend new_cells $name
}
foreach move $eco_moves {
    lassign $move inst pin net
    set old [[[$block findInst $inst] findITerm $pin] getNet]
    if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] 1
    }
    eco_connect $inst $pin $net
}
if {[llength $eco_port_moves] > 0 || [llength $eco_constants] > 0 || [llength $eco_scan_bypass] > 0} {
    utl::error FLW 947 "eco: port moves, constants and scan bypasses are not handled here"
}
foreach connection $eco_pins {
    eco_connect {*}$connection
}

# Clock, reset and scan enable pins go first on their logical net; the clock pins on a
# start net and the others are placed on branches below, once the cells stand.
set marked_clocks {}
foreach mark $eco_marked {
    lassign $mark inst pin role net
    eco_connect $inst $pin $net
    if {$role eq "clock" && [dict exists $::start_nets $net]} {
        lappend marked_clocks [list $inst $pin]
    }
}

# removed registers and the start cells that no load reads any more
set removed {}
foreach name [concat $eco_removed $eco_dead $eco_idle_ties] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 944 "eco: no start cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
}
set dropped 0
foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset ::touched_nets $name
        incr dropped
    }
}
global_connect
puts "eco: [llength $new_cells] cells added, [llength $removed] start cells removed, $dropped empty nets dropped"

# Placement: every new cell starts at the mean of the pins it connects, new cells taken
# where they stand so far, each net weighing as one whatever its number of pins, and the
# legalizer then moves only the new cells. With every pin weighing as one (run E20), a cell
# on a net of many loads stood at that net's middle, away from its own logic. Weighted by
# net (run E22b), repair before the route added 420 buffers, 10 setup and 7 hold buffers,
# where run E22, with every pin weighing as one, had added 427, 18 and 40.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_placement {names placed rounds} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name $names {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] eq "FIRM"} {
                continue
            }
            set sum_w 0.0
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set others {}
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set other_name [$other_inst getName]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $placed $other_name] && ![dict get $placed $other_name]} {
                        continue
                    }
                    lappend others $other
                }
                if {[llength $others] == 0} {
                    continue
                }
                set weight [expr {1.0 / [llength $others]}]
                foreach other $others {
                    lassign [pin_center $other] x y
                    set sum_w [expr {$sum_w + $weight}]
                    set sum_x [expr {$sum_x + $weight * $x}]
                    set sum_y [expr {$sum_y + $weight * $y}]
                }
            }
            if {$sum_w > 0.0} {
                set x [expr {int($sum_x / $sum_w)}]
                set y [expr {int($sum_y / $sum_w)}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                dict set placed $name 1
            }
        }
    }
    return $placed
}

set placed [dict create]
foreach name $new_cells {
    dict set placed $name 0
}
set placed [mean_placement $new_cells $placed 20]

set unplaced 0
dict for {name done} $placed {
    if {!$done} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    utl::error FLW 945 "eco: $unplaced new cells have no placed neighbour"
}

# Each new clock gate and its flops go together into free sites at their mean (see
# place_gate_clusters); the other new cells then take the mean of their pins again, so that
# the logic around the clusters follows them, and are legalized around them.
place_gate_clusters $new_cells
mean_placement $new_cells $placed 5
legalize_new_cells
release_clusters $new_cells
report_new_clock_spread $new_cells

# New loads on a start net join the branch of its buffer tree whose driver stands nearest,
# while that branch has room under the fanout limit.
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc rehome {iterm limit} {
    set root [$iterm getNet]
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance 0
    foreach net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver eq "" || [load_count $net] >= $limit} {
            continue
        }
        lassign [pin_center $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne "" && $best ne $root} {
        $iterm disconnect
        $iterm connect $best
        dict set ::touched_nets [$best getName] 1
        return 1
    }
    return 0
}

set rehomed 0
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $::start_nets [$net getName]]
            && [$net getSigType] ni {POWER GROUND CLOCK}} {
            incr rehomed [rehome $iterm 8]
        }
    }
}
puts "eco: $rehomed new loads moved to a nearer branch of their start net's buffer tree"

# Clocks: every new sink that the patch puts on a start clock net hangs on the nearest leaf
# of that net's tree that still drives fewer than eight sinks, a new flop on a leaf of
# flops and a new clock gate on a leaf where release 1.2 hung its gates, so that each takes
# the latency of its own kind. The clock tree itself gains no cell.
proc leaf_kind {net} {
    set kind ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return macro
        }
        if {[string match sg13g2_*lgcp_* [$master getName]]} {
            set kind gate
        } elseif {$kind eq ""} {
            set kind register
        }
    }
    return $kind
}

proc clock_leaves {root} {
    set leaves {}
    foreach net [tree_nets $root] {
        set has_buffer 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set has_buffer 1
            }
        }
        if {!$has_buffer} {
            lappend leaves $net
        }
    }
    return $leaves
}

set hung 0
foreach sink $marked_clocks {
    lassign $sink inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    set root [$iterm getNet]
    set want [expr {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
    lassign [pin_center $iterm] x y
    set best ""
    foreach leaf [clock_leaves $root] {
        if {[load_count $leaf] >= 8 || [leaf_kind $leaf] ne $want} {
            continue
        }
        lassign [pin_center [driver_of $leaf]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 946 "eco: no leaf of [$root getName] has room for $inst/$pin"
    }
    $iterm disconnect
    $iterm connect $best
    dict set ::touched_nets [$best getName] 1
    puts [format "eco: %s/%s on %s leaf %s, %.1f um from its driver" $inst $pin $want [$best getName] \
        [expr {double($best_distance) / $dbu}]]
    incr hung
}
puts "eco: $hung new clock sinks hung on the tree"

# Scan: each new flop takes the nearest scan enable branch, and the new flops join the
# chains in groups, each group between two neighbouring flops of one chain on the same
# clock, so that every chain grows by about as many.
source $::env(PROJECT_DIR)/flow/rev2_scan.tcl

report_new_clock_slew 0.17 1
report_new_clock_spread $new_cells

write_db $::env(RESULTS_DIR)/5_4_eco_patched.odb
estimate_parasitics -placement
puts "eco: patched, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3

# Repair works on the new and touched nets. Start cells away from them are held, and a
# start cell on them that repair resizes takes its own master back, so that no start cell
# moves; start buffers are never removed.
proc on_touched_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([dict exists $::touched_nets [$net getName]] || ![dict exists $::start_nets [$net getName]])} {
            return 1
        }
    }
    return 0
}

set ::start_masters [dict create]
dict for {name state} $::start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set ::start_masters $name [[$inst getMaster] getName]
    }
}

proc hold_untouched {} {
    set block [ord::get_db_block]
    set held_cells 0
    dict for {name state} $::start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![on_touched_net $inst]} {
            $inst setDoNotTouch 1
            incr held_cells
        }
    }
    set held_nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $::start_nets $name] && ![dict exists $::touched_nets $name] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    puts "eco: $held_cells start cells and $held_nets untouched start nets held"
}

proc release_holds {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

hold_untouched
set repair_args {-skip_buffer_removal -skip_size_down -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -verbose}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
restore_start_masters
legalize_new_cells
repair_timing -setup -setup_margin 0.05 {*}$repair_args
restore_start_masters
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
restore_start_masters
legalize_new_cells
global_connect
release_holds

write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

set ::crowding [dict create]
foreach net [crowding_nets [new_insts] 0.5] {
    if {![dict exists $::touched_nets [$net getName]]} {
        dict set ::crowding [$net getName] 1
    }
    dict set ::touched_nets [$net getName] 1
}

# routing of the nets whose pins changed, and of the nets beside the new pins
set routed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {([dict exists $::touched_nets $name] || ![dict exists $::start_nets $name]) && [$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed_nets $net
    }
}
puts "eco: [llength $routed_nets] nets to route"
set ::congestion_report $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $::congestion_report -verbose
puts "eco: incremental global route ends [clock format [clock seconds] -format %T]"
guides_over_macros $routed_nets
puts "eco: [llength [nets_over_macros $routed_nets]] routed nets cross a memory"

# Repair again on the guides' parasitics, as release 1.2's global route stage repairs on
# its own, before any detailed route. Placement estimates take a straight wire, and the
# routes of the ECO's nets pass round the memories and through a full region: in run E25
# the extracted wires after the detailed route left 970 core pins over their slew limit
# (new gates up to 5.18 ns), setup at -13.588 ns and hold at -1.176 ns, where the placement
# estimates had been repaired to their margins. Each step's new cells and their neighbours'
# nets are routed again in an incremental route of their own.
# The resizer builds each net's tree from its guides, and stops (RSZ-0074) on a net whose
# guides reach only some of its pins: in run E26, 37 nets such as net24273 (8 pins, all in
# the gcell at 759.6, 1,299.6 um), whose pins share one gcell so that the global route has
# no segment. Nets with every pin in one gcell are held before each step; any other such
# net is held and the step runs again, and each is printed.
proc hold_local_nets {} {
    set block [ord::get_db_block]
    # the neighbours whose wires alone came out: the resizer found no route of theirs
    # from this session (run E26 stopped on them; its incremental route took up 1,916 of
    # the 2,970 nets to route)
    set crowding 0
    dict for {name flag} $::crowding {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
            incr crowding
        }
    }
    puts "eco: $crowding neighbouring start nets held"
    set grid [$block getGCellGrid]
    set xs [lsort -integer [$grid getGridX]]
    set ys [lsort -integer [$grid getGridY]]
    set size_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set size_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set held 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend cells "[expr {[$box xCenter] / $size_x}],[expr {[$box yCenter] / $size_y}]"
        }
        if {[llength [lsort -unique $cells]] == 1} {
            $net setDoNotTouch 1
            incr held
        }
    }
    puts "eco: $held nets with every pin in one gcell held"
}

proc guarded_repair {command} {
    for {set tries 0} {$tries < 100} {incr tries} {
        utl::teeStringBegin
        set failed [catch {uplevel #0 $command} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $text -> name]} {
            error $message
        }
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            error $message
        }
        $net setDoNotTouch 1
        puts "eco: $name held: its guides reach only some of its pins"
    }
    utl::error FLW 963 "eco: more than 100 nets without whole guides"
}

proc repair_on_guides {step} {
    global repair_args
    set before [new_insts]
    estimate_parasitics -global_routing
    puts "eco: on the guides, before the $step repair"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    puts "eco: [llength [eco_slew_pins]] core pins over their slew limit"
    global_route -start_incremental
    hold_untouched
    hold_local_nets
    if {$step eq "design"} {
        guarded_repair {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)}
        restore_start_masters
    } else {
        guarded_repair [list repair_timing -setup -setup_margin 0.05 {*}$repair_args]
        restore_start_masters
        guarded_repair [list repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args]
        restore_start_masters
    }
    legalize_new_cells
    global_connect
    release_holds
    set added {}
    foreach inst [new_insts] {
        if {[lsearch -exact $before $inst] < 0} {
            lappend added $inst
        }
    }
    set nets 0
    foreach net [crowding_nets $added 0.5] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::touched_nets [$net getName] 1
        incr nets
    }
    # Overflow left here goes to the detailed router: run E26's route after the timing
    # repair ended with 2 units on Metal2 (GRT-0116), where the first route had none.
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_report -verbose
    puts "eco: the $step repair on the guides added [llength $added] cells; $nets neighbouring start nets routed again"
}
repair_on_guides design
repair_on_guides timing
estimate_parasitics -global_routing
puts "eco: on the guides, after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "eco: [llength [eco_slew_pins]] core pins over their slew limit"
source $::env(HOOKS)/post_global_route.tcl

# Detailed routing runs in a session of its own (flow/rev2_route.tcl), which starts from
# here with the new guides.
write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
