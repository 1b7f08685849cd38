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

# Clock pins of new flops whose slew is over the target, on the patch's own gated clock
# nets (named eco2_*): each takes a buffer at the pin, as release 1.2's ECO stage buffers
# its slow sinks (flow/eco.tcl), and the buffers are legalized as new cells. Release 1.2's
# clock nets are not touched, so that its clock tree stays as it was. The patch's flops
# stand where legalization found room in a full region, up to about 300 um from the mean
# of their pins (run E25), so a gate's flops lie apart.
proc repair_new_clock_slew {target estimated} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set round 0} {$round < 3} {incr round} {
        if {$estimated} {
            estimate_parasitics -placement
        }
        set slow {}
        foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
            set slew [get_property $pin slew_max]
            set net [get_nets -quiet -of_objects $pin]
            if {$slew ne "" && $slew > $target && [llength $net] == 1 && [string match eco2_* [get_full_name $net]]} {
                lappend slow $pin
            }
        }
        puts "eco: [llength $slow] clock pins of new flops over $target ns"
        if {[llength $slow] == 0} {
            return
        }
        foreach pin $slow {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
                -buffer_cell $::clock_sink_buffer -location [list [expr {double([$box xCenter]) / $dbu}] \
                [expr {double([$box yCenter]) / $dbu}]] -buffer_name eco2_clock_sink_ -net_name eco2_clock_sink_net_
        }
        global_connect
        legalize_new_cells
    }
}

# Each new clock gate moves to the mean of its flops once they are legalized.
proc center_new_gates {names} {
    set block [ord::get_db_block]
    set moved 0
    foreach name $names {
        set inst [$block findInst $name]
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend xs [lindex [[$iterm getInst] getLocation] 0]
                lappend ys [lindex [[$iterm getInst] getLocation] 1]
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            incr moved
        }
    }
    return $moved
}
