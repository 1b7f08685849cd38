# After the flow's metal fill: take out every fill shape that reaches into the
# northeast keep-out, which holds no cell, pin, wire or strap, and write the filled
# database again. The keep-out is found as floorplan.tcl draws it: the northeast
# square of a fifth of the core side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set keepout_side [expr {int(ceil([$core dx] / 5.0 / $grid)) * $grid}]
set keepout_x [expr {[$core xMax] - $keepout_side}]
set keepout_y [expr {[$core yMax] - $keepout_side}]

set removed 0
set kept 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMax] > $keepout_x && [$rect yMax] > $keepout_y} {
        odb::dbFill_destroy $fill
        incr removed
    } else {
        incr kept
    }
}
puts "keep-out fill: $removed fill shapes removed from the keep-out, $kept kept"
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMax] > $keepout_x && [$rect yMax] > $keepout_y} {
        utl::error FLW 931 "fill shape still in the keep-out"
    }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
