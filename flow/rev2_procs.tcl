# Procedures of revision 2's ECO stage, shared by flow/rev2_eco.tcl, flow/rev2_route.tcl
# and flow/rev2_repair.tcl. ::start_cells holds the cells that stood before the present
# step (name, location and placement status), ::start_nets its nets, ::touched_nets the
# nets whose pins the step changed, and ::start_masters the masters of the start cells.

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

proc hold_start_cells {status} {
    set block [ord::get_db_block]
    dict for {name state} $::start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [expr {$status eq "start" ? [lindex $state 2] : $status}]
        }
    }
}

# Every cell that is not a start cell, the patch's and repair's, keeps one free site on
# each side while it is legalized, so that its pins never stand beside a start cell's pins
# and their access vias. The fourth run of the stage placed them beside start cells, and
# the first pass of detailed routing then found 1,470 Metal1 spacing and 2,241 Metal2 short
# markers around them.
proc new_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc abutting_new_cells {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $::start_cells [$inst getName]]]
    }
    set count 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells [expr {$index - 1}]] -> left_end left_start
            lassign [lindex $cells $index] right_begin -> right_start
            if {$right_begin <= $left_end && $left_start != $right_start} {
                incr count
            }
        }
    }
    return $count
}

proc legalize_new_cells {} {
    set insts [new_insts]
    foreach inst $insts {
        dpl::set_padding_inst $inst 1 1
    }
    hold_start_cells LOCKED
    detailed_placement
    hold_start_cells start
    foreach inst $insts {
        dpl::set_padding_inst $inst 0 0
    }
    check_placement -verbose
    puts "eco: [llength $insts] new cells legalized, [abutting_new_cells] of them abut a start cell"
}

proc restore_start_masters {} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $::start_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 948 "eco: repair removed the start cell $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    puts "eco: $restored start cells resized by repair took their own masters back"
}

# Start nets whose wires on Metal1 or Metal2 pass within half a micron of a new cell's
# signal pin: the access vias of the new pins land there, and in the fourth run of the stage
# the detailed router found 2,241 Metal2 shorts on its first pass and still 5,943 markers
# after its third. Their wires come out with the changed nets' and are routed again along
# new guides. Clock nets keep their wires.
proc crowding_nets {insts bloat} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bloat [expr {int($bloat * $dbu)}]
    set size [expr {10 * $dbu}]
    set grid [dict create]
    set boxes 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            set rect [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
            lassign $rect x1 y1 x2 y2
            for {set gx [expr {$x1 / $size}]} {$gx <= $x2 / $size} {incr gx} {
                for {set gy [expr {$y1 / $size}]} {$gy <= $y2 / $size} {incr gy} {
                    dict lappend grid $gx,$gy $rect
                }
            }
            incr boxes
        }
    }
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF ANALOG} || [$net getWire] eq "NULL"
            || [dict exists $::touched_nets $name] || ![dict exists $::start_nets $name]} {
            continue
        }
        # pins of the net, two microns round, hold nearly all of its wire
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getBBox]
        }
        if {[llength $pins] == 0} {
            continue
        }
        set x1 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
        set y1 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
        set x2 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
        set y2 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
        set near {}
        for {set gx [expr {($x1 - 2 * $dbu) / $size}]} {$gx <= ($x2 + 2 * $dbu) / $size} {incr gx} {
            for {set gy [expr {($y1 - 2 * $dbu) / $size}]} {$gy <= ($y2 + 2 * $dbu) / $size} {incr gy} {
                if {[dict exists $grid $gx,$gy]} {
                    lappend near {*}[dict get $grid $gx,$gy]
                }
            }
        }
        if {[llength $near] == 0} {
            continue
        }
        $decoder begin [$net getWire]
        set last ""
        set hit 0
        while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last ""
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [$decoder getLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] in {1 2}} {
                    set from [expr {$last eq "" ? $point : $last}]
                    set sx1 [expr {min([lindex $from 0], [lindex $point 0])}]
                    set sy1 [expr {min([lindex $from 1], [lindex $point 1])}]
                    set sx2 [expr {max([lindex $from 0], [lindex $point 0])}]
                    set sy2 [expr {max([lindex $from 1], [lindex $point 1])}]
                    foreach rect $near {
                        lassign $rect rx1 ry1 rx2 ry2
                        if {$sx1 <= $rx2 && $sx2 >= $rx1 && $sy1 <= $ry2 && $sy2 >= $ry1} {
                            set hit 1
                            break
                        }
                    }
                }
                set last $point
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    puts "eco: [llength $found] start nets with Metal1 or Metal2 wires within [expr {double($bloat) / $dbu}] um of $boxes new signal pins"
    return $found
}

# Pins over their slew limit inside the core, as release 1.2's ECO stage reads them: the
# pads at the board's load are the sign-off's [[timing.macro_pin]] case.
proc eco_slew_pins {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            if {![string match IO_BOND_* $pin] && ![string match *u_pad*/pad $pin] && [llength [get_ports -quiet $pin]] == 0} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# What the extracted wires leave to repair: core pins over their slew limit, clock pins over
# 0.19 ns at the slow corner (release 1.2's ECO stage), and hold and setup misses.
proc eco_violations {} {
    set slews [llength [eco_slew_pins]]
    set clocks 0
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 0.19} {
            incr clocks
        }
    }
    set hold [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    puts [format "eco: %d core pins and %d clock pins over their slew limit, worst hold %.3f ns, worst setup %.3f ns" \
        $slews $clocks $hold $setup]
    return [expr {$slews > 0 || $clocks > 0 || $hold < 0.0 || $setup < 0.0}]
}

# TopMetal1 and TopMetal2 blocked over every memory, 2 um inside its edges as release 1.2's
# blockages on Metal2 to Metal5 (flow/global_route.tcl), while the ECO's guides are built,
# so that the nets that the ECO routes pass round the memories. In run E20 the incremental
# global route took 36 of them across the accumulator memories on TopMetal1 and put their
# via stacks in the gcells on the memories' edges, which lie partly over a memory; between
# release 1.2's fixed wires the detailed router left 118 Metal4 and 13 Metal5 shorts with
# the memories' VDD! and VSS! pins there after 21 passes (run E23d: 158 of 2,141 routed
# nets had guides over a memory, 123 of them on Metal2 to Metal5). Release 1.2's own
# global route, with every net at once, took such nets round the memories. Blocking
# Metal4 and Metal5 round the memories' edges instead (10 um in run E21, the gcells that a
# memory touches in run E22) took the pin access of the memories' own pins, and the
# incremental route then found overflow and went on adding the nets that cross it, five
# rounds of about five minutes in run E22 before it was stopped. Keeping the ECO's nets on
# Metal2 to Metal5 everywhere (run E23) overflowed too, and the router stopped on an
# assertion (removeWireUsage) over release 1.2's wires on the top metals. Release 1.2's
# wires over the memories stay as they are; the post-route hook removes these blockages
# with release 1.2's.
proc block_macro_top_layers {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set inset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach layer {TopMetal1 TopMetal2} {
            lappend ::macro_route_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
            incr count
        }
    }
    puts "eco: $count blockages on TopMetal1 and TopMetal2 over the memories"
}

# Guides of the given nets on Metal2 to Metal5 that reach more than the inset of release
# 1.2's blockages into a memory: where the detailed router would put wires and vias among
# the memory's supply pins. Printed after the global route, for the run record.
proc guides_over_macros {nets} {
    set block [ord::get_db_block]
    set inset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
        }
    }
    set count 0
    set on_nets 0
    foreach net $nets {
        set hit 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] ni {2 3 4 5}} {
                continue
            }
            set box [$guide getBox]
            foreach macro $macros {
                lassign $macro mx1 my1 mx2 my2
                if {[$box xMin] < $mx2 && [$box xMax] > $mx1 && [$box yMin] < $my2 && [$box yMax] > $my1} {
                    incr count
                    set hit 1
                    break
                }
            }
        }
        incr on_nets $hit
    }
    puts "eco: $count guides on Metal2 to Metal5 of $on_nets routed nets reach into a memory"
    return $count
}

# Routed nets with a guide on any layer over a memory, more than the inset inside it.
proc nets_over_macros {nets} {
    set block [ord::get_db_block]
    set inset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
        }
    }
    set found {}
    foreach net $nets {
        set hit 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach macro $macros {
                lassign $macro mx1 my1 mx2 my2
                if {[$box xMin] < $mx2 && [$box xMax] > $mx1 && [$box yMin] < $my2 && [$box yMax] > $my1} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# The widest of the patch's own gated clock nets, by the half perimeter of its pins' box.
proc report_new_clock_spread {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set seen [dict create]
    set widest 0
    set widest_name ""
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $::start_nets [$net getName]] || [dict exists $seen [$net getName]]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || ![string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set xs {}
            set ys {}
            foreach other [$net getITerms] {
                set box [$other getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $widest} {
                set widest $span
                set widest_name [$net getName]
            }
        }
    }
    puts [format "eco: %d new clock nets, the widest %s spans %.1f um (half perimeter)" [dict size $seen] $widest_name \
        [expr {double($widest) / $dbu}]]
}

# Slew at the clock pins of the patch's flops, on its own gated clock nets (named eco2_*).
# Nothing is inserted under the new gates: the sign-off's frozen clock tree admits only the
# new sinks, and run E28's 144 sink and 32 root buffers failed it. Each gate stands in a
# cluster with its flops (place_gate_clusters), so that a gate drives its four flops over a
# few microns; a pin over the target is reported for the record.
proc report_new_clock_slew {target estimated} {
    if {$estimated} {
        estimate_parasitics -placement
    }
    set slow 0
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || ![string match eco2_* [get_full_name $net]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $target} {
            incr slow
        }
    }
    puts [format "eco: %d clock pins of new flops over %s ns, the slowest at %.3f ns" $slow $target $worst]
    return $slow
}

# Clusters: each new clock gate and the flops on its gated clock go together into free sites
# near their common mean: the first flop at the free place nearest that mean, the other
# flops nearest the first, and the gate nearest the mean of its flops, so that the gate
# drives its flops over a few microns and needs no buffer under it. Free rows wide enough for
# a scan flop are scarcer than for the gate: with the gate placed first, a probe on run
# E28's start found flops up to 200 um from their gate. A cell keeps
# one free site on each side, from start cells and from the other cells of its cluster, as
# legalize_new_cells asks, and the clusters stand FIRM while the other new cells are
# legalized around them. Run E28 let the legalizer place the flops: they stood up to 300 um
# from their mean, a gated clock spanned 834 um, and 176 buffers under the new gates failed
# the sign-off's frozen clock tree.
proc occupied_rows {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSite] [$row getOrient] {}]
    }
    set ys [lsort -integer [dict keys $rows]]
    set taken [dict create]
    foreach y $ys {
        dict set taken $y {}
    }
    set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x1 [expr {$x1 - [$halo xMin]}]
            set y1 [expr {$y1 - [$halo yMin]}]
            set x2 [expr {$x2 + [$halo xMax]}]
            set y2 [expr {$y2 + [$halo yMax]}]
        }
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set first [lindex $ys 0]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set index [expr {max(0, ($y1 - $first) / $height - 1)}]
        for {} {$index < [llength $ys]} {incr index} {
            set y [lindex $ys $index]
            if {$y >= $y2} {
                break
            }
            if {$y + $height > $y1} {
                dict lappend taken $y [list $x1 $x2]
            }
        }
    }
    dict for {y spans} $taken {
        dict set taken $y [lsort -integer -index 0 $spans]
    }
    return [list $rows $taken $height]
}

# the free place nearest (tx, ty) for a cell of width w with pad free units each side, on
# rows within reach of ty; returns {x y} or {} when no row in reach has room
proc nearest_free {rows taken height w pad tx ty reach} {
    set best {}
    set best_cost 0
    dict for {y row} $rows {
        set dy [expr {abs($y - $ty)}]
        if {$dy > $reach || ($best ne {} && $dy >= $best_cost)} {
            continue
        }
        lassign $row row_x1 row_x2 site
        set step [$site getWidth]
        set left $row_x1
        foreach span [concat [dict get $taken $y] [list [list $row_x2 $row_x2]]] {
            lassign $span x1 x2
            set lo [expr {$left + $pad}]
            set hi [expr {$x1 - $pad - $w}]
            if {$hi >= $lo} {
                set x [expr {min(max($tx, $lo), $hi)}]
                set x [expr {$row_x1 + (($x - $row_x1 + $step - 1) / $step) * $step}]
                if {$x > $hi} {
                    set x [expr {$x - $step}]
                }
                if {$x >= $lo} {
                    set cost [expr {abs($x - $tx) + $dy}]
                    if {$best eq {} || $cost < $best_cost} {
                        set best [list $x $y]
                        set best_cost $cost
                    }
                }
            }
            set left [expr {max($left, $x2)}]
        }
    }
    return $best
}

# One cluster placed from a first target on a copy of the free rows: the places of its
# members, the rows as they are then, and the cluster's half perimeter.
proc try_cluster {rows taken height pad group tx ty} {
    set places {}
    set xs {}
    set ys {}
    foreach member $group {
        set w [[$member getMaster] getWidth]
        set place [nearest_free $rows $taken $height $w $pad $tx $ty [expr {40 * $height}]]
        if {$place eq {}} {
            set place [nearest_free $rows $taken $height $w $pad $tx $ty [expr {1000 * $height}]]
        }
        if {$place eq {}} {
            utl::error FLW 949 "eco: no free row for [$member getName]"
        }
        lassign $place x y
        dict set taken $y [lsort -integer -index 0 [concat [dict get $taken $y] \
            [list [list [expr {$x - $pad}] [expr {$x + $w + $pad}]]]]]
        lappend places $place
        lappend xs $x
        lappend ys $y
        if {[llength $xs] == 1} {
            set tx $x
            set ty $y
        }
        if {[llength $xs] == [llength $group] - 1} {
            set tx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set ty [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $places $taken $span]
}

# Each cluster is tried from its mean and from eight first targets 30 um around it, and the
# trial with the smallest half perimeter plus half its distance from the mean is kept: with
# one trial from the mean, one cluster of a probe on run E28's start spanned 280 um, where
# the free rows near its first flop were taken by clusters placed before it.
proc place_gate_clusters {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [occupied_rows] rows taken height
    set pad [[lindex [dict get $rows [lindex [dict keys $rows] 0]] 2] getWidth]
    set step [expr {30 * $dbu}]
    set clusters 0
    set cells 0
    set widest 0
    foreach name $names {
        set gate [$block findInst $name]
        if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
            continue
        }
        set group {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend group [$iterm getInst]
            }
        }
        lappend group $gate
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign [$member getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set mx [expr {$sum_x / [llength $group]}]
        set my [expr {$sum_y / [llength $group]}]
        set best {}
        foreach dx {0 -1 1} {
            foreach dy {0 -1 1} {
                set trial [try_cluster $rows $taken $height $pad $group \
                    [expr {$mx + $dx * $step}] [expr {$my + $dy * $step}]]
                lassign [lindex $trial 0 0] x y
                set cost [expr {[lindex $trial 2] + (abs($x - $mx) + abs($y - $my)) / 2}]
                if {$best eq {} || $cost < $best_cost} {
                    set best $trial
                    set best_cost $cost
                }
            }
        }
        lassign $best places taken span
        foreach member $group place $places {
            lassign $place x y
            $member setOrient [lindex [dict get $rows $y] 3]
            $member setLocation $x $y
            $member setPlacementStatus FIRM
            incr cells
        }
        set widest [expr {max($widest, $span)}]
        incr clusters
    }
    puts [format "eco: %d clusters of a new clock gate and its flops placed (%d cells), the widest spans %.1f um" \
        $clusters $cells [expr {double($widest) / $dbu}]]
    return $clusters
}

# cells of the clusters go back to PLACED once the rest are legalized
proc release_clusters {names} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}
