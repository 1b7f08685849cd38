# core and die from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
        # ABC's buffers are left out, since this stage removes them
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The core holds the finished design at 53%: cells after scan, the clock tree, hold and repair
# buffers, and the nine macros, over the whole core with the keep-out. In run P13 the routed
# cells covered 1.44 times the synthesized logic (1.239 mm2 for 0.862 mm2); the 1.52 of run
# P11, with its untimed scan enable and hold buffers by the thousand, left run P13 at 50.6%.
set growth 1.44
set utilization 0.53
set side [expr {sqrt(($cell_area * $growth + $macro_area) / $utilization)}]

# Core side and core origin are whole numbers of 30.24 um steps, which hold the
# 0.48 um site, the 3.78 um row and the 0.42 um track. The margin to the die edge,
# about 360 um, takes pad, bond pad, seal ring and the core ring.
set step 30.24
set side [expr {ceil($side / $step) * $step}]

# The outline stays that of release 1.1 (core 1,935.36 um, die 2,662 um), which the limits
# hold to 7.00 to 7.25 mm2. The clock gates took the enable multiplexers out of the logic,
# and the rule above then gave a core one step smaller and a die of 6.92 mm2 (run P17).
set released_side [expr {64 * $step}]
if {$side < $released_side} {
    puts [format "core size: %.2f um from the netlist, held at release 1.1's %.2f um" $side $released_side]
    set side $released_side
}
set margin [expr {ceil(360.0 / $step) * $step}]
set die [expr {int(ceil(2 * $margin + $side))}]

set core_low [format %.2f $margin]
set core_high [format %.2f [expr {$margin + $side}]]
set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) "$core_low $core_low $core_high $core_high"

puts [format "core size: %d cells of %.0f um2 x %.2f, macros %.0f um2, at %.0f%% gives a core of %.2f um and a die of %d um" \
    $cell_count $cell_area $growth $macro_area [expr {100 * $utilization}] $side $die]
