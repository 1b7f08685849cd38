# Branch balancing after the tree is built. The builder balances each clock net on its own:
# on run P11's placement the registers behind a lane clock gate came out 0.8 to 1.0 ns later
# than the free registers, and the macros 1.2 ns earlier. The macros and the clock gates are
# hung on the register tree, and an early branch that is left gets buffers at its root.

set ::clock_buffer sg13g2_buf_8
set ::clock_sink_buffer sg13g2_buf_4
set ::clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::balance_tolerance 0.05

proc pin_clocks {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# nets from a clock pin up to the pad, the first clock gate on the way if there is one, and
# how many of the nets lie below that gate
proc trace_up {iterm} {
    set nets {}
    set gate ""
    set below ""
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && $gate eq ""} {
            set gate [$inst getName]
            set below [llength $nets]
        }
        set next ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set next $candidate
            }
        }
        if {$next eq "" || [[$inst getMaster] isPad]} {
            break
        }
        set iterm $next
    }
    return [list $gate $nets [expr {$below eq "" ? [llength $nets] : $below}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# sinks of one clock grouped by the clock gate above them, "free" for none
proc clock_groups {clock} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
        if {$clock ni [pin_clocks $pin]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        lassign [trace_up [sta::sta_to_db_pin $pin]] gate nets below
        set group [expr {$gate eq "" ? "free" : $gate}]
        dict lappend groups $group [list $arrival $nets [lrange $nets 0 [expr {$below - 1}]]]
    }
    return $groups
}

# the highest nets whose loads all belong to one group
proc group_roots {groups group} {
    set others [dict create]
    dict for {name sinks} $groups {
        if {$name ne $group} {
            foreach sink $sinks {
                foreach net [lindex $sink 1] {
                    dict set others $net 1
                }
            }
        }
    }
    set roots [dict create]
    foreach sink [dict get $groups $group] {
        foreach net [lreverse [lindex $sink 1]] {
            if {![dict exists $others $net]} {
                dict set roots $net 1
                break
            }
        }
    }
    return [dict keys $roots]
}

proc report_groups {clock groups} {
    dict for {name sinks} $groups {
        set arrivals [lmap sink $sinks {lindex $sink 0}]
        puts [format "clock tree: %-8s %-45s %5d sinks, arrival %.3f to %.3f, median %.3f ns" $clock $name \
            [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [median $arrivals]]
    }
}

proc delay_net {net count} {
    set driver [driver_of $net]
    set location [[$driver getInst] getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [$net getName] -buffer_cell $::clock_buffer -buffer_name clock_delay_ -net_name clock_delay_net_ \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    }
}

# The clock gates are hung by their branches (hang_gates), so what is left here is a residual.
# Each round gives every group whose median arrival is more than the tolerance ahead of the
# latest one buffers at its roots, at most limit in all.
proc balance_clock {clock {limit 150}} {
    set inserted 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set groups [clock_groups $clock]
        report_groups $clock $groups
        if {[dict size $groups] < 2} {
            break
        }
        set medians [dict create]
        dict for {name sinks} $groups {
            dict set medians $name [median [lmap sink $sinks {lindex $sink 0}]]
        }
        set target [tcl::mathfunc::max {*}[dict values $medians]]
        set changed 0
        foreach {name value} [lsort -stride 2 -index 1 -real [dict get $medians]] {
            # about 0.1 ns a buffer at the slow corner, measured again each round. A buffer that
            # passes the latest group by more than a quarter of its delay moves the target, and
            # the groups then chase each other.
            set late [expr {$target - $value}]
            set count [expr {int(floor($late / 0.1 + 0.25))}]
            if {$late <= $::balance_tolerance || $count == 0} {
                continue
            }
            set roots [group_roots $groups $name]
            if {$inserted + $count * [llength $roots] > $limit} {
                puts [format "clock tree: %s %s %.3f ns early, left: %d buffers at %d roots exceed the limit of %d" \
                    $clock $name $late $count [llength $roots] $limit]
                continue
            }
            foreach root $roots {
                delay_net $root $count
            }
            incr inserted [expr {$count * [llength $roots]}]
            puts [format "clock tree: %s %s %.3f ns early, %d buffers at each of %d roots" $clock $name $late $count [llength $roots]]
            set changed 1
        }
        if {!$changed} {
            break
        }
    }
    estimate_parasitics -placement
    report_groups $clock [clock_groups $clock]
    puts "clock tree: $clock balanced with $inserted buffers"
}

# The builder grew a one-level H-tree of sixteen leaves below the root buffer of some small
# gated nets (64 registers behind u_flags_gate, for one), and the kit's fanout limit of 8
# holds for clock buffers too: the sign-off of run P17 failed seven such pins. Each is split
# by place into halves, each under a buffer of its own, as often as it takes.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_buffer]
    set split 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
                continue
            }
            set net [$output getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [$iterm getBBox]
                    lappend loads [list $iterm [$box xCenter] [$box yCenter]]
                }
            }
            if {[llength $loads] <= $limit} {
                continue
            }
            set loads [lsort -integer -index 1 $loads]
            set half [expr {[llength $loads] / 2}]
            foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
                set x 0
                set y 0
                foreach load $part {
                    incr x [lindex $load 1]
                    incr y [lindex $load 2]
                }
                set buffer [odb::dbInst_create $block $master clock_split_$split]
                $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
                $buffer setPlacementStatus PLACED
                set branch [odb::dbNet_create $block clock_split_net_$split]
                $branch setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                foreach load $part {
                    [lindex $load 0] disconnect
                    [lindex $load 0] connect $branch
                }
                incr split
            }
            set again 1
        }
    }
    global_connect
    puts "clock tree: $split buffers split clock nets over a fanout of $limit"
}

# Leaf buffers, those that drive no other tree buffer, are sized to the smallest size whose
# loads see at most the target slew on estimated wires. The tree is built of sg13g2_buf_8 alone,
# which drives a leaf of eight registers with room to spare. Branch buffers keep their size:
# sized to a target of 0.07 ns as well, they added 1.2 ns of insertion delay at the slow corner.
proc size_clock_buffers {target} {
    estimate_parasitics -placement
    set buffers {}
    set tree [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_buffer_sizes} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend buffers $inst
            dict set tree [$inst getName] 1
        }
    }
    set order {}
    foreach inst $buffers {
        set leaf 1
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $tree [[$load getInst] getName]]} {
                set leaf 0
            }
        }
        lappend order [list $leaf $inst]
    }
    array set before {}
    array set after {}
    foreach entry $order {
        set inst [lindex $entry 1]
        set name [$inst getName]
        set old [[$inst getMaster] getName]
        incr before($old)
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
        if {![lindex $entry 0]} {
            incr after($old)
            continue
        }
        # The smallest size within the target, or else the one with the lowest slew. A leaf is
        # never made larger than it was built: sg13g2_buf_16 leaves loaded the branch nets above
        # them past the target.
        set best ""
        foreach size [lrange $::clock_buffer_sizes 0 [lsearch $::clock_buffer_sizes $old]] {
            if {[[$inst getMaster] getName] ne $size} {
                replace_cell $name $size
            }
            set worst 0
            foreach pin $loads {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
            if {$best eq "" || $worst < [lindex $best 1]} {
                set best [list $size $worst]
            }
            if {$worst <= $target} {
                break
            }
        }
        if {[[$inst getMaster] getName] ne [lindex $best 0]} {
            replace_cell $name [lindex $best 0]
        }
        incr after([[$inst getMaster] getName])
    }
    foreach size $::clock_buffer_sizes {
        puts [format "clock tree: %-14s %5d before sizing, %5d after" $size \
            [expr {[info exists before($size)] ? $before($size) : 0}] [expr {[info exists after($size)] ? $after($size) : 0}]]
    }
    global_connect
}

# Each clock gate is hung, through a buffer beside it, on the net of the tree above it whose
# arrival lets the gate's own branch end with the registers that tree clocks directly. The tree
# builder puts the gates on a short tree of their own near the root. On the placement of
# release 1.1 the registers behind the two lane gates then came out 0.6 to 0.7 ns after the
# free ones, and a gate with a shallow branch would come out early.
set ::gate_buffer sg13g2_buf_4
set ::gate_buffer_delay 0.12
set ::gate_reach 600
set ::hung_gates 0

proc remove_dangling {net} {
    while {$net ne "NULL" && [lsearch [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] < 0} {
        set driver [driver_of $net]
        if {$driver eq "" || !([string match clkbuf_* [[$driver getInst] getName]] ||
                               [regexp {^clock_gate_[0-9]+$} [[$driver getInst] getName]])} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

proc output_arrivals {} {
    set arrivals [dict create]
    set cells [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_IOPad*"]
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
        }
    }
    return $arrivals
}

proc hang_gates {clock} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [clock_groups $clock]
    set drivers [output_arrivals]
    set gate_pins [dict create]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*"] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set gate_pins [[$iterm getInst] getName] $pin
        }
    }

    # Within each domain, the free registers or those behind one gate, the nets with room and
    # the arrival at their drivers. A gate moves only within the domain above it.
    set targets [dict create]
    set candidates [dict create]
    dict for {domain sinks} $groups {
        dict set targets $domain [median [lmap sink $sinks {lindex $sink 0}]]
        set nets [dict create]
        foreach sink $sinks {
            foreach net [lindex $sink 2] {
                set driver [driver_of $net]
                if {$driver eq "" || [dict exists $nets [$net getName]] || [llength [$net getITerms]] > 7 ||
                    ![dict exists $drivers [[$driver getInst] getName]]} {
                    continue
                }
                lassign [[$driver getInst] getLocation] x y
                dict set nets [$net getName] [list $net [dict get $drivers [[$driver getInst] getName]] $x $y]
            }
        }
        dict set candidates $domain $nets
    }

    set index 0
    dict for {name sinks} $groups {
        if {$name eq "free" || ![dict exists $gate_pins $name]} {
            continue
        }
        set clock_pin [sta::sta_to_db_pin [dict get $gate_pins $name]]
        set domain [lindex [trace_up $clock_pin] 0]
        set domain [expr {$domain eq "" ? "free" : $domain}]
        if {![dict exists $targets $domain]} {
            continue
        }
        set arrival [get_property [dict get $gate_pins $name] arrival_max_rise]
        set wanted [expr {[dict get $targets $domain] - ([median [lmap sink $sinks {lindex $sink 0}]] - $arrival)}]
        set box [$clock_pin getBBox]
        set best ""
        dict for {key candidate} [dict get $candidates $domain] {
            lassign $candidate net net_arrival x y
            set distance [expr {double(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $dbu}]
            if {$distance > $::gate_reach} {
                continue
            }
            set cost [expr {abs($net_arrival + $::gate_buffer_delay - $wanted) + 0.0001 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $net_arrival $distance]
            }
        }
        set error [expr {$arrival - $wanted}]
        if {$best eq "" || abs([lindex $best 2] + $::gate_buffer_delay - $wanted) > abs($error) - $::balance_tolerance} {
            puts [format "clock tree: %s stays, %.3f ns off" $name $error]
            continue
        }
        lassign $best cost net net_arrival distance
        set old [$clock_pin getNet]
        # names count on across clocks
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_buffer] clock_gate_$::hung_gates]
        $buffer setLocation [$box xCenter] [$box yCenter]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clock_gate_net_$::hung_gates]
        incr ::hung_gates
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $clock_pin disconnect
        $clock_pin connect $leaf
        remove_dangling $old
        puts [format "clock tree: %s on %s from %s (%.3f ns, %.0f um), was %.3f ns off" $name [$buffer getName] \
            [$net getName] $net_arrival $distance $error]
        if {[llength [$net getITerms]] > 7} {
            dict unset candidates $domain [$net getName]
        }
        incr index
    }
    puts "clock tree: $index clock gates hung by their branches"
    global_connect
}

# Each macro clock pin gets a leaf buffer of its own at the pin, fed from the net above the
# nearest register leaf, so that it sees the stages of the registers around it. Hung on a
# leaf with room, the pins of run P12 ended up to 305 um from their leaf, since the leaves
# near a macro are full.
proc hang_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::clock_buffer]
    set leaves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_leaf_*core_clk* $name] || [string match *gclk* $name]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        # leaves of the register tree only, since the gates and latches hang on an earlier one
        set registers 1
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                set registers 0
            }
        }
        if {$registers} {
            lappend leaves [list $inst [$input getNet]]
        }
    }
    set index 0
    foreach entry $::macro_clock_pins {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set box [$iterm getBBox]
        set ranked {}
        foreach leaf $leaves {
            lassign $leaf buffer parent
            set location [$buffer getLocation]
            lappend ranked [list [expr {abs([lindex $location 0] - [$box xCenter]) + \
                abs([lindex $location 1] - [$box yCenter])}] $parent]
        }
        set parent ""
        foreach candidate [lsort -integer -index 0 $ranked] {
            lassign $candidate distance net
            if {[llength [$net getITerms]] <= 8} {
                set parent $net
                break
            }
        }
        if {$parent eq ""} {
            utl::error FLW 931 "no clock net with room for $inst_name/$pin_name"
        }
        set name clock_macro_$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [$box xCenter] [$box yCenter]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clock_macro_net_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        $iterm connect $leaf
        puts [format "clock tree: %s/%s on %s from %s, %.0f um from its leaf" $inst_name $pin_name $name \
            [$parent getName] [expr {double($distance) / $dbu}]]
        incr index
    }
    global_connect
}

# The sign-off holds clock slew at the sinks to 150 ps at the typical corner. The builder
# left leaves and branch nets with sinks up to 600 um apart, and single registers on long
# branch nets (49 sinks over the limit on run P12's tree). Each sink over the target gets a
# buffer of its own beside it, which costs it about 0.1 ns of latency. Well-driven sinks see
# 1.45 times their typical slew at the slow corner (run P12's tree), so 0.19 ns there stands
# for about 0.13 ns at the typical corner. Cutting every clock wire at 150 um instead
# (repair_clock_nets) doubled the tree's latency and spread it over 2 ns, and splitting the
# sinks of a net in halves left single far sinks over the limit.
# On a routed database the extracted parasitics are used as they stand, in one round.
proc repair_clock_slew {target {estimated 1}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set round 0} {$round < ($estimated ? 3 : 1)} {incr round} {
        if {$estimated} {
            estimate_parasitics -placement
        }
        set slow {}
        foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $target} {
                lappend slow $pin
            }
        }
        puts "clock slew: [llength $slow] sinks over $target ns"
        if {[llength $slow] == 0} {
            return
        }
        foreach pin $slow {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
                -buffer_cell $::clock_sink_buffer -location [list [expr {double([$box xCenter]) / $dbu}] \
                [expr {double([$box yCenter]) / $dbu}]] -buffer_name clock_sink_ -net_name clock_sink_net_
        }
        global_connect
        if {$estimated} {
            detailed_placement
        }
    }
}

# Scan enable must reach every scan flop after its clock, in shift. Delay cells go in at its
# pad, ahead of the fanout tree, until the worst hold at a scan enable pin has the margin.
# Leaving it to repair_timing would put thousands of hold buffers at the pins.
proc worst_hold {pins} {
    estimate_parasitics -placement
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        utl::error FLW 933 "no hold slack at the scan enable pins"
    }
    return $worst
}

proc delay_scan_enable {margin} {
    set block [ord::get_db_block]
    set net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
    set pins [get_pins -of_objects [get_cells *] -filter "direction == input"]
    set pins [lsearch -all -inline -glob -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}] */SCE]
    set pins [lmap entry $pins {lindex $entry 1}]
    set count 0
    set worst [worst_hold $pins]
    puts [format "scan enable: worst hold %.3f ns over %d pins" $worst [llength $pins]]
    set step ""
    while {$worst < $margin && $count < 40} {
        set added [expr {$step eq "" ? 1 : max(1, int(ceil(($margin - $worst) / $step)))}]
        for {set index 0} {$index < $added} {incr index} {
            insert_buffer -net [$net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name scan_enable_delay_ \
                -net_name scan_enable_net_
        }
        incr count $added
        set before $worst
        set worst [worst_hold $pins]
        set step [expr {max(0.05, ($worst - $before) / $added)}]
        puts [format "scan enable: %d delay cells, worst hold %.3f ns" $count $worst]
    }
    if {$worst < $margin} {
        utl::warn FLW 932 "scan enable still misses hold after $count delay cells"
    }
    # The head retiming flops take the falling edge, so they need no delay, and their SCE
    # setup against it leaves no room for one: they go back to the pad's own net, which the
    # delay cells now follow.
    set net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match scan_retime_* [$inst getName]] && [set sce [$inst findITerm SCE]] ne "NULL"} {
            $sce disconnect
            $sce connect $net
            incr moved
        }
    }
    puts "scan enable: $moved head retiming flops on the pad net"
}

# clock buffers by master
proc report_clock_buffers {} {
    array set count {}
    array set area {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set name [$master getName]
        incr count($name)
        set area($name) [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    }
    set total 0
    foreach name [lsort [array names count]] {
        puts [format "clock buffers: %-14s %5d  %9.1f um2" $name $count($name) [expr {$count($name) * $area($name)}]]
        set total [expr {$total + $count($name) * $area($name)}]
    }
    puts [format "clock buffers: total %.1f um2" $total]
}
