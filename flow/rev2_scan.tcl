# Scan for the flops that the functional ECO adds, sourced by rev2_eco.tcl once the new
# cells are placed. The chains are read back from the database: from each scan input
# through every SCD, lockup latch and head retiming flop, across the buffers and delay
# cells that hold repair put on the way.

proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc chain_next {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set name [$inst getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name])} {
                return $iterm
            }
            if {[passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

proc scan_in_net {chain} {
    set net [[[ord::get_db_block] findBTerm "smp_data\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        set pad [$iterm getInst]
        if {![$pad isPad]} {
            continue
        }
        foreach other [$pad getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                return [$other getNet]
            }
        }
    }
    utl::error FLW 951 "scan: no pad on smp_data\[$chain\]"
}

proc clock_root {inst} {
    lassign [trace_up [$inst findITerm CLK]] gate nets below
    return [[lindex $nets end] getName]
}

# each chain as a list of cells, and for every cell the SCD or D pin that the chain enters
set chain_count 8
set chain_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells {}
    set net [scan_in_net $chain]
    while {[set iterm [chain_next $net]] ne ""} {
        set inst [$iterm getInst]
        lappend cells $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    lappend chain_cells $cells
}

# links that can take new flops: two scan flops of the core clock's register tree, one
# straight after the other with no lockup latch between
set new_flops {}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [dict get $eco_scan_masters sg13g2_dfrbpq_1]} {
        lappend new_flops $inst
    }
}
if {[llength $new_flops] == 0} {
    utl::error FLW 952 "scan: the patch adds no flop"
}
set core_root [clock_root [lindex $new_flops 0]]
set total 0
set lengths {}
foreach cells $chain_cells {
    set flops 0
    foreach inst $cells {
        if {[$inst findITerm SCD] ne "NULL" && ![string match scan_retime_* [$inst getName]]} {
            incr flops
        }
    }
    lappend lengths $flops
    incr total $flops
}
set total [expr {$total + [llength $new_flops]}]
set shares [lrepeat $chain_count 0]
set order [lsort -integer -indices $lengths]
set remainder [expr {$total % $chain_count}]
foreach chain $order {
    lset shares $chain [expr {$total / $chain_count - [lindex $lengths $chain]}]
}
# the shortest chains take the remainder
foreach chain [lrange $order 0 [expr {$remainder - 1}]] {
    lset shares $chain [expr {[lindex $shares $chain] + 1}]
}
puts "scan: chains of $lengths flops take $shares new flops"

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sum_x 0
set sum_y 0
foreach inst $new_flops {
    lassign [center_of $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set mid_x [expr {$sum_x / [llength $new_flops]}]
set mid_y [expr {$sum_y / [llength $new_flops]}]

set links {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [lindex $chain_cells $chain]
    set best ""
    for {set index 0} {$index + 1 < [llength $cells]} {incr index} {
        set from [lindex $cells $index]
        set to [lindex $cells [expr {$index + 1}]]
        if {[$from findITerm SCD] eq "NULL" || [$to findITerm SCD] eq "NULL"
            || [string match scan_* [$from getName]] || [string match scan_* [$to getName]]
            || [clock_root $from] ne $core_root || [clock_root $to] ne $core_root} {
            continue
        }
        lassign [center_of $from] x y
        set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $from $to]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 953 "scan: chain $chain has no link on the core clock"
    }
    lappend links $best
}

# each new flop to the chain whose link stands nearest, while that chain has room
set pairs {}
foreach inst $new_flops {
    lassign [center_of $inst] x y
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [center_of [lindex $links $chain 0]] link_x link_y
        lappend pairs [list [expr {abs($x - $link_x) + abs($y - $link_y)}] [$inst getName] $chain]
    }
}
set members [lrepeat $chain_count {}]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name chain
    if {[dict exists $taken $name] || [llength [lindex $members $chain]] >= [lindex $shares $chain]} {
        continue
    }
    dict set taken $name 1
    lset members $chain [concat [lindex $members $chain] [list $name]]
}

# stitch: from the link's first flop through its group, nearest first, to the second
proc tree_root {net} {
    while {[set driver [driver_of $net]] ne "" && [passes_through [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set scan_enable [tree_root [[[lindex $links 0 0] findITerm SCE] getNet]]
puts "scan: scan enable tree from [$scan_enable getName]"
set insertions [open $::env(RESULTS_DIR)/scan_insertions.txt w]
set sce_left {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $links $chain] from to
    set left [lindex $members $chain]
    set path {}
    set current $from
    while {[llength $left] > 0} {
        lassign [center_of $current] x y
        set best_index 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [center_of [$block findInst [lindex $left $index]]] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_index $index
                set best_distance $distance
            }
        }
        set current [$block findInst [lindex $left $best_index]]
        lappend path $current
        set left [lreplace $left $best_index $best_index]
    }
    set to_scd [$to findITerm SCD]
    set previous_net [$to_scd getNet]
    dict set ::touched_nets [$previous_net getName] 1
    foreach inst $path {
        [$inst findITerm SCD] connect $previous_net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous_net [$q getNet]
        dict set ::touched_nets [$previous_net getName] 1
        set sce [$inst findITerm SCE]
        $sce connect $scan_enable
        if {![rehome $sce 8]} {
            lappend sce_left $sce
        }
    }
    $to_scd disconnect
    $to_scd connect $previous_net
    puts $insertions "$chain after [string map {\\ {}} [$from getName]]"
    foreach inst $path {
        puts $insertions "$chain flop [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $chain takes [llength $path] new flops after [$from getName]"
}
close $insertions

# New flops whose scan enable found no branch of the tree with room under the fanout limit
# share new branch buffers, eight to a buffer, each group a flop and its seven nearest, and
# each buffer hangs on the tree where rehome finds room, else on its root. In run E20 they
# stayed on the root, and repair then buffered the root with 48 cells.
set sce_buffers 0
while {[llength $sce_left] > 0} {
    set left {}
    foreach iterm $sce_left {
        lappend left [list {*}[pin_center $iterm] $iterm]
    }
    set left [lsort -integer -index 0 $left]
    lassign [lindex $left 0] seed_x seed_y
    set ranked {}
    foreach entry $left {
        lassign $entry x y iterm
        lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set group [lmap entry [lrange $ranked 0 7] {lindex $entry 1}]
    set sce_left [lmap entry [lrange $ranked 8 end] {lindex $entry 1}]
    set name "eco2_scan_enable_buffer_$sce_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set net [odb::dbNet_create $block "eco2_scan_enable_net_$sce_buffers"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    # The buffer's input finds its branch before its output drives the group: a group of
    # fewer than eight is itself a branch with room, and in run E28 the last buffer
    # (eco2_scan_enable_buffer_17, two loads) took its own output as its input.
    [$buffer findITerm A] connect $scan_enable
    rehome [$buffer findITerm A] 8
    [$buffer findITerm X] connect $net
    dict set ::touched_nets [$net getName] 1
    dict set ::touched_nets [[[$buffer findITerm A] getNet] getName] 1
    incr sce_buffers
}
puts "scan: $sce_buffers new scan enable branch buffers"
