# The squarer, its dump queue and the read-modify-write of the accumulators stand in a
# region around the accumulator macros. Placed freely (run P11), the squarer's registers
# spread over 600 um, and its worst path crossed that span through twelve wire buffers.
# Members are the squarer's registers and the logic whose every load is a member.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set members [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[string match u_core?u_squarer?* [$inst getName]]} {
        dict set members [$inst getName] $inst
        lappend queue $inst
    }
}

proc drivers_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach driver [drivers_of $inst] {
        set name [$driver getName]
        set master [$driver getMaster]
        if {[dict exists $members $name] || [$master isBlock] || [$master isPad] || [$master isSequential]} {
            continue
        }
        set inside 1
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                    set inside 0
                }
            }
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                set inside 0
            }
        }
        if {$inside} {
            dict set members $name $driver
            lappend queue $driver
        }
    }
}

# the accumulators and 250 um west of them, 120 um above and below
set x0 ""
foreach inst [$block getInsts] {
    if {[string match *g_acc*u_macro [$inst getName]]} {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set x0 [expr {max([$core xMin], $x0 - round(250 * $dbu))}]
set y0 [expr {max([$core yMin], $y0 - round(120 * $dbu))}]
set x1 [$core xMax]
set y1 [expr {min([$core yMax], $y1 + round(120 * $dbu))}]

set region [odb::dbRegion_create $block squarer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region squarer]
set area 0.0
dict for {name inst} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "region: squarer, %d cells of %.0f um2 in (%.1f %.1f) to (%.1f %.1f)" [dict size $members] $area \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
