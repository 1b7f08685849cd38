# The core ring is tied to the core supply pads here rather than by pdngen. Its pad
# connections reach every pad cell of the ring, and on the west and east sides they cut
# off most TopMetal2 core stripes before the ring. Each supply pad gets one wide strap
# instead. VDD runs on TopMetal2 from the outer ring to the pad's TopMetal2 pin. VSS
# leaves the inner ring on the top metal that the ring side does not use, crosses the
# VDD ring, and lands on the pad's TopMetal1 rail.
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set step [$block getDbUnitsPerMicron]
set strap_width [expr {round(30.0 * $step)}]
set clearance [expr {round(3.0 * $step)}]

# pin shape of a pad on one layer, the one nearest the core, as {x0 y0 x1 y1}
proc pad_pin {inst pin layer} {
    set die [[ord::get_db_block] getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set best ""
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
                continue
            }
            set corners {}
            foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                set point [odb::new_Point $x $y]
                [$inst getTransform] apply $point
                lappend corners [$point x] [$point y]
            }
            lassign $corners xa ya xb yb
            set box [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
            set distance [expr {max(abs(([lindex $box 0] + [lindex $box 2]) / 2 - $centre_x),
                                    abs(([lindex $box 1] + [lindex $box 3]) / 2 - $centre_y))}]
            if {$best eq "" || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
    }
    return $best
}

# the ring segment of a net along one side of the core
proc ring_segment {net side} {
    set best ""
    foreach shape [[lindex [$net getSWires] 0] getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
            continue
        }
        set vertical [expr {[$shape getDY] > [$shape getDX]}]
        if {$vertical != ($side in {west east})} {
            continue
        }
        set key [dict get {west {-xMin} east {xMax} south {-yMin} north {yMax}} $side]
        set sign [expr {[string index $key 0] eq "-" ? -1 : 1}]
        set value [expr {$sign * [$shape [string trimleft $key -]]}]
        if {$best eq "" || $value > $best_value} {
            set best $shape
            set best_value $value
        }
    }
    return $best
}

# True when no shape of the other supply net comes within the clearance of the box, and no
# shape of its own net stands apart from it by less than that. A core stripe of the strap's
# own net 1.14 um beside a VSS strap on TopMetal1 and 1.52 um beside one on TopMetal2 left
# notches under the decks' 1.64 and 2.0 um spacing (TM1.b, TM2.b, run P13).
proc clear {layer net x0 y0 x1 y1 clearance} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set own [expr {$name eq [$net getName]}]
        foreach shape [[lindex [[$block findNet $name] getSWires] 0] getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
                continue
            }
            set gap_x [expr {max([$shape xMin] - $x1, $x0 - [$shape xMax])}]
            set gap_y [expr {max([$shape yMin] - $y1, $y0 - [$shape yMax])}]
            if {max($gap_x, $gap_y) >= $clearance} {
                continue
            }
            if {!$own || max($gap_x, $gap_y) > 0} {
                return 0
            }
        }
    }
    return 1
}

# vias of the ring's corner size in a row across the strap where it meets a shape on the
# other top metal
# Where a core stripe of the same net ends on the ring under the strap, its own via array
# already joins the two metals. A second array over it merged cuts into odd sizes and broke
# the TopVia2 width and spacing rules in run P11, so such places get no via.
proc add_vias {swire via x0 y0 x1 y1 along_x} {
    set box [$via getBBox]
    set size [expr {$box eq "NULL" ? 10000 : [$box getDX]}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {max(1, $length / $size)}]
    set pitch [expr {$length / $count}]
    set half [expr {$size / 2}]
    set gap [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {($along_x ? $x0 : $y0) + $index * $pitch + $pitch / 2}]
        set x [expr {$along_x ? $offset : ($x0 + $x1) / 2}]
        set y [expr {$along_x ? ($y0 + $y1) / 2 : $offset}]
        set taken 0
        foreach other [[$swire getNet] getSWires] {
            foreach shape [$other getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set cut [$shape getBlockVia]
                if {$cut eq "NULL"} {
                    set cut [$shape getTechVia]
                }
                if {[[$cut getTopLayer] getName] ne [[$via getTopLayer] getName]} {
                    continue
                }
                if {[$shape xMin] < $x + $half + $gap && [$shape xMax] > $x - $half - $gap &&
                    [$shape yMin] < $y + $half + $gap && [$shape yMax] > $y - $half - $gap} {
                    set taken 1
                }
            }
        }
        if {$taken} {
            puts "pad strap: via at ([expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}],\
                [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]) left out over a stripe via"
            continue
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
    }
}

set corner_via ""
foreach shape [[lindex [[$block findNet VSS] getSWires] 0] getWires] {
    if {[$shape isVia] && [$shape getWireShapeType] eq "RING"} {
        set corner_via [$shape getBlockVia]
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box getDY] > [$box getDX]} {
        set side [expr {$centre_y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    } else {
        set side [expr {$centre_x > ([$die xMin] + [$die xMax]) / 2 ? "east" : "west"}]
    }
    set across_x [expr {$side in {north south}}]
    set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
    set ring [ring_segment $net $side]
    set ring_layer [[$ring getTechLayer] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set pin [pad_pin $inst vdd TopMetal2]
        set pin_layer TopMetal2
        set layer TopMetal2
    } else {
        set pin [pad_pin $inst vss TopMetal1]
        set pin_layer TopMetal1
        set layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    }
    if {$pin eq "" || $ring eq ""} {
        utl::error FLW 921 "no ring or pin to join for [$inst getName]"
    }
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1

    # strap span from the ring's far edge to the pad pin's far edge
    switch $side {
        north { set low [$ring yMin]; set high $pin_y1 }
        south { set low $pin_y0; set high [$ring yMax] }
        east { set low [$ring xMin]; set high $pin_x1 }
        west { set low $pin_x0; set high [$ring xMax] }
    }

    # As near the pad's centre as the core stripes ending on the ring allow. The search
    # spans the pin, because a stripe pair with its clearance can stand anywhere against
    # the pad as the core size changes.
    set pin_low [expr {$across_x ? $pin_x0 : $pin_y0}]
    set pin_high [expr {$across_x ? $pin_x1 : $pin_y1}]
    set centre [expr {($pin_low + $pin_high - $strap_width) / 2 / $step * $step}]
    set candidates {}
    for {set candidate $pin_low} {$candidate + $strap_width <= $pin_high} {incr candidate $step} {
        lappend candidates [list $candidate [expr {abs($candidate - $centre)}]]
    }
    set start ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        set candidate [lindex $candidate 0]
        set end [expr {$candidate + $strap_width}]
        set strap [expr {$across_x ? [list $candidate $low $end $high] : [list $low $candidate $high $end]}]
        if {[clear $layer $net {*}$strap $clearance]} {
            set start $candidate
            break
        }
    }
    if {$start eq ""} {
        utl::error FLW 922 "no room for a strap to [$inst getName]"
    }

    set swire [lindex [$net getSWires] 0]
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    if {$layer ne $ring_layer} {
        if {$across_x} {
            add_vias $swire $corner_via $x0 [$ring yMin] $x1 [$ring yMax] 1
        } else {
            add_vias $swire $corner_via [$ring xMin] $y0 [$ring xMax] $y1 0
        }
    }
    if {$layer ne $pin_layer} {
        if {$across_x} {
            add_vias $swire $corner_via $x0 $pin_y0 $x1 $pin_y1 1
        } else {
            add_vias $swire $corner_via $pin_x0 $y0 $pin_x1 $y1 0
        }
    }
    puts "pad strap: [$inst getName] to the [$net getName] ring on $layer, [expr {double($strap_width) / $step}] um wide"
}

# Signal wires keep 5 um from the wide TopMetal2 stripes and ring, which the router's own
# 2 um spacing misses (TM2.bR: lines over 5 um wide and 50 um of parallel run). A signal
# wire 3.16 um from a 10 um stripe was the one TM2.bR marker of run P13.
set band [expr {round(5.0 * $step)}]
set banded 0
foreach name {VDD VSS} {
    foreach shape [[lindex [[$block findNet $name] getSWires] 0] getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
            continue
        }
        if {min([$shape getDX], [$shape getDY]) <= 5.0 * $step || max([$shape getDX], [$shape getDY]) <= 50.0 * $step} {
            continue
        }
        set layer [$shape getTechLayer]
        if {[$shape getDX] > [$shape getDY]} {
            odb::dbObstruction_create $block $layer [$shape xMin] [expr {[$shape yMin] - $band}] [$shape xMax] [$shape yMin]
            odb::dbObstruction_create $block $layer [$shape xMin] [$shape yMax] [$shape xMax] [expr {[$shape yMax] + $band}]
        } else {
            odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $band}] [$shape yMin] [$shape xMin] [$shape yMax]
            odb::dbObstruction_create $block $layer [$shape xMax] [$shape yMin] [expr {[$shape xMax] + $band}] [$shape yMax]
        }
        incr banded
    }
}
puts "pad strap: signal wires kept 5 um from $banded wide TopMetal2 shapes"
