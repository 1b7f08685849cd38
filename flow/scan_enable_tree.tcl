# Scan enable distribution, built after global placement as a balanced tree.
#
# The resizer's fanout repair gave scan_en a string of 80 sg13g2_buf_2 stages, each driving
# seven scan-enable pins and the next stage: 25 ns from the pad to the last pins, and 0.79 ns
# short of the shift period at the slow corner (run P13). Here the pins are split by place into
# clusters of at most eight, each driven by a buffer at its centre, and the buffers are
# clustered in the same way, level by level, up to one root buffer beside the pad. The pins
# then see the same few stages wherever they lie. The delay cells that hold scan enable past
# the clock tree go between the pad and the root once the tree is built (clock_balance.tcl).
# Scan inputs of the head retiming flops stay on the pad net: they take the falling edge.

proc tree_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# splits {iterm x y} items along the longer side until each part holds at most fanout
proc tree_clusters {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    # whole clusters on each side, so that every cluster but one is full
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    set left [expr {($groups / 2) * $fanout}]
    return [concat [tree_clusters [lrange $sorted 0 [expr {$left - 1}]] $fanout] \
        [tree_clusters [lrange $sorted $left end] $fanout]]
}

proc build_scan_enable_tree {fanout leaf_cell branch_cell root_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pad [$block findInst u_pad_scan_en]
    set net [[$pad findITerm p2c] getNet]

    # pins behind the buffers that timing-driven placement left on the net, which go
    set items {}
    set old_buffers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match scan_retime_* [$inst getName]]} {
                continue
            }
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                lappend old_buffers $inst
                lappend nets [[$inst findITerm X] getNet]
                continue
            }
            lappend items [list $iterm {*}[tree_center $iterm]]
        }
    }
    foreach inst $old_buffers {
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            $iterm disconnect
        }
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set pins [llength $items]
    puts "scan enable tree: [llength $old_buffers] buffers of placement taken out"
    set level 0
    set total 0
    while {1} {
        set clusters [tree_clusters $items $fanout]
        if {[llength $clusters] == 1} {
            set master [$db findMaster $root_cell]
            set name scan_enable_root
        } else {
            set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
            set name scan_enable_tree_${level}_
        }
        set next {}
        set index 0
        foreach cluster $clusters {
            set suffix [expr {[llength $clusters] == 1 ? "" : $index}]
            set buffer [odb::dbInst_create $block $master $name$suffix]
            set output [odb::dbNet_create $block ${name}net_$suffix]
            set xs [lmap item $cluster {lindex $item 1}]
            set ys [lmap item $cluster {lindex $item 2}]
            set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $cluster]}]
            set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $cluster]}]
            if {[llength $clusters] == 1} {
                # the root stands beside the pad, at the core's edge
                lassign [tree_center [$pad findITerm p2c]] x y
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item $cluster {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm X] connect $output
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
            incr index
            incr total
        }
        puts [format "scan enable tree: level %d, %d buffers (%s)" $level [llength $clusters] [$master getName]]
        if {[llength $clusters] == 1} {
            break
        }
        set items $next
        incr level
    }
    puts "scan enable tree: $pins pins under $total buffers in [expr {$level + 1}] levels"
}

build_scan_enable_tree 8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
