# keep-out for the process monitor: a square of a fifth of the core side in the
# northeast corner, with no cell, macro, pin, wire or strap in it
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set keepout_side [expr {int(ceil([$core dx] / 5.0 / $grid)) * $grid}]
set keepout_x [expr {[$core xMax] - $keepout_side}]
set keepout_y [expr {[$core yMax] - $keepout_side}]

odb::dbBlockage_create $block $keepout_x $keepout_y [$core xMax] [$core yMax]

foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$core xMax] [$core yMax]
    }
}

# Rows that reach into the keep-out, or end at its south edge, stop at its west edge. On a
# core whose keep-out starts on a row boundary (1,965.60 um), the grid cuts the rail on that
# boundary at the keep-out, which left the cells of the row below it east of the edge on a
# rail of one supply only.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

# scan flops go in before the power grid, since the kit's scan replacement fails once the grid exists
set scan_swap [file join $::env(HOOKS) scan_swap.tcl]
if {[file exists $scan_swap]} {
    source $scan_swap
} else {
    puts "scan: $scan_swap not found, flops stay without scan"
}
