# A buffer at every SRAM data output. Nets and cells take different names, since a net named
# like a cell makes the SPEF reader take the net's nodes for that cell's pins. The outputs may drive 64 fF, and in run P11 the wire
# to the output register, placed where its logic pulled it, loaded 37 of them with up to
# 97.9 fF once routed. The buffer stands at the pin and takes the long wire.
# the chains were just stitched, so the estimate is taken again before the netlist changes
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name macro_out_ -net_name macro_out_net_]
        lappend buffers [$block findInst [get_full_name $buffer]]
        incr count
    }
}
puts "macro outputs: $count buffers at the pins"

# supplies first, since global_connect passes over dont_touch cells; repair may resize the
# buffers but not take them out
global_connect
foreach buffer $buffers {
    $buffer setDoNotTouch 1
}
