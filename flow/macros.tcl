# SRAM placement, from the core's own size. The sample banks and lane states stand in
# one west column, in pairs whose pins face a shared channel, the accumulators in the
# east across the spine from the lane states, and the loop state in the northwest
# corner. Every SRAM has its pins on its bottom edge: R0 faces them south, MX north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set side [expr {double([$core dx]) / $dbu}]

# spacing in um
set edge 10.0
set bank_channel 100.0
set state_channel 130.0
set back_gap 20.0
set spine 40.0
lassign $::env(MACRO_PLACE_HALO) halo

# macros by master and instance name, whose generate brackets may come escaped
set column {}
set accumulators {}
set loop_state {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        lappend column [list [expr {$index}] $inst]
    } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [regexp {g_lane\\?\[(\d+)\\?\]} $name -> index]} {
        lappend column [list [expr {100 + $index}] $inst]
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {g_acc\\?\[(\d+)\\?\]} $name -> index]} {
        lappend accumulators [list $index $inst]
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [string match *u_sram_loop* $name]} {
        set loop_state $inst
    } else {
        utl::error FLW 911 "macro $name ($master) has no place in the floorplan"
    }
}
set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
set accumulators [lmap entry [lsort -integer -index 0 $accumulators] {lindex $entry 1}]
if {[llength $column] < 6 || [llength $accumulators] != 2 || $loop_state eq ""} {
    utl::error FLW 912 "expected four banks, two or more lane states, two accumulators and the loop state"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions are relative to the core origin, snapped to the site and row grid.
proc place_at {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {double([$core xMin]) / $dbu + $x}] [expr {double([$core yMin]) / $dbu + $y}]]
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# West column from the south edge: banks 0 to 3, then lane state 0. The last lane
# state leaves the column for the north edge, beside the loop state (below).
set north_state [lindex $column end]
set column [lrange $column 0 end-1]
set y $edge
set index 0
foreach inst $column {
    lassign [size_of $inst] width height
    set orient [expr {$index % 2 == 0 ? "MX" : "R0"}]
    lassign [place_at $inst $edge $y $orient] x placed_y
    if {$index == 4} {
        set state_channel_y [expr {$placed_y + $height}]
    }
    if {$index % 2 == 1} {
        set gap $back_gap
    } elseif {$index < 4} {
        set gap $bank_channel
    } else {
        set gap $state_channel
    }
    set y [expr {$placed_y + $height + $gap}]
    set column_east [expr {$x + $width}]
    incr index
}

# The accumulators stand flush with the east edge and face one channel with the lane
# states, where the squarer and the lane-state buffers sit. This departs from the plan,
# whose accumulator channel stood higher and only overlapped the lane-state channel: the
# first accumulator and its halo closed the east mouth of the lane-state channel, and
# global routing overflowed there. The shared channel takes the plan's 130 um. On a core
# wider than planned, the strip between the spine and the accumulators stays open for
# routes between the north and the lanes.
lassign [size_of [lindex $accumulators 0]] width height
set x [expr {$side - $edge - $width}]
if {$x < $column_east + $spine} {
    utl::error FLW 916 "the accumulators do not fit east of the spine"
}
place_at [lindex $accumulators 0] $x [expr {$state_channel_y - $height}] MX
place_at [lindex $accumulators 1] $x [expr {$state_channel_y + $state_channel}] R0

# loop state in the northwest corner, pins south towards the loop engine
lassign [size_of $loop_state] width height
lassign [place_at $loop_state $edge [expr {$side - $edge - $height}] R0] loop_x loop_y

# The last lane state stands on the north edge east of the loop state, pins south. At
# the top of the column (run P8) it stood between the lane-state channel and the logic
# to its north, whose routes crossed it, and detailed routing left 367 markers over it
# where they met the macro's supply stripes and straps. On the north edge only the few
# pad nets of the north side have to pass it.
lassign [size_of $north_state] width height
place_at $north_state [expr {$loop_x + [lindex [size_of $loop_state] 0] + $back_gap}] \
    [expr {$side - $edge - $height}] R0
lappend column $north_state

# halos, and a check that the table fits this core beside the keep-out
set keepout [expr {$side - $side / 5.0}]
set halo_dbu [expr {round($halo * $dbu)}]
set placements {}
foreach inst [concat $column $accumulators [list $loop_state]] {
    set box [$inst getBBox]
    lappend placements [list [$inst getName] \
        [expr {double([$box xMin] - [$core xMin]) / $dbu}] [expr {double([$box yMin] - [$core yMin]) / $dbu}] \
        [expr {double([$box xMax] - [$core xMin]) / $dbu}] [expr {double([$box yMax] - [$core yMin]) / $dbu}]]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
foreach placement $placements {
    lassign $placement name x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $side || $y1 > $side} {
        utl::error FLW 913 "$name does not fit in the core"
    }
    if {$x1 + $halo > $keepout && $y1 + $halo > $keepout} {
        utl::error FLW 914 "$name reaches into the keep-out"
    }
    foreach other $placements {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$other_name ne $name && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            utl::error FLW 915 "$name overlaps $other_name"
        }
    }
    puts [format "macro %-36s %8.2f %8.2f %8.2f %8.2f %s" $name $x0 $y0 $x1 $y1 [[$block findInst $name] getOrient]]
}
