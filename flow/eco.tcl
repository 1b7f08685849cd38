# Post-route repair on the routed database: setup, hold and the electrical limits on
# extracted parasitics, then the changed nets routed again. It takes the last violations;
# the tree and the placement are fixed in their own stages. The flow constraints time every
# mode at once: functional clocks with scan enable held to its shift hold.
source $::env(SCRIPTS_DIR)/load.tcl
set constraints [open $::env(RESULTS_DIR)/5_4_eco_input.sdc w]
puts $constraints "set ::clock_tree_built 1\nsource $::env(FLOW_SDC)"
close $constraints
load_design 5_3_routed.odb 5_4_eco_input.sdc
set block [ord::get_db_block]

# Extraction with the kit's rules, and the slow and fast corners at 1.12 and 0.88 times the
# nominal capacitance, as the sign-off takes them. With the platform's rules at nominal, run
# P11's worst setup path read -0.118 ns against the sign-off's -0.518.
set ::kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::corner_scales {slow 1.12 fast 0.88}

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_rules
    set nominal $::env(RESULTS_DIR)/$name.spef
    write_spef $nominal
    dict for {corner scale} $::corner_scales {
        set source [open $nominal r]
        set target [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                fcopy $source $target
                break
            }
            puts $target $line
        }
        close $source
        close $target
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# pins over their slew limit inside the core: the pads at the board's load are the sign-off's
# [[timing.macro_pin]] case, which no repair can change
proc eco_slew_pins {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            if {![string match IO_BOND_* $pin] && ![string match *u_pad*/pad $pin] && [llength [get_ports -quiet $pin]] == 0} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# Pins that repair_design leaves over their limit on the extracted wires, which it does not
# read: after run P18's second repair round a sg13g2_nand2_2 drove a long net at 1.07 ns, an
# sg13g2_buf_1 eight scan enable buffers at 0.88 ns, an accumulator output register its five
# loads at 0.81 ns, and an upper clock branch an SRAM's A_BIST_CLK at 0.67 ns against 0.60 ns.
# A signal net gets an sg13g2_buf_8 beside its driver for all its loads; a clock pin gets a sink
# buffer beside it, as repair_clock_slew gives a register.
proc repair_slew_pins {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create]
    set sinks 0
    foreach name [eco_slew_pins] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            if {[get_property $pin direction] eq "input"} {
                set box [$iterm getBBox]
                insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $::clock_sink_buffer \
                    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
                    -buffer_name slew_sink_ -net_name slew_sink_net_
                incr sinks
            }
            continue
        }
        dict set nets [get_full_name $net] $net
    }
    set driven 0
    dict for {name net} $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $driver] != 1 || [llength $loads] == 0} {
            continue
        }
        set box [[sta::sta_to_db_pin $driver] getBBox]
        insert_buffer -net $name -load_pins $loads -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name slew_drive_ -net_name slew_drive_net_
        incr driven
    }
    global_connect
    puts "eco: $driven nets driven again from a buffer beside their driver, $sinks clock pins buffered"
    return [expr {$driven + $sinks}]
}

puts "eco: before"
extract 5_4_eco_before

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}

# Memory input pins whose driver stands far off are driven from a buffer beside the pin. The
# resizer places its repair buffers on a straight line to the pin, and the legalizer then puts
# them in whichever channel between the stacked memories lies nearest. In run P13 an
# sg13g2_buf_1 two channels away drove bank 1's A_ADDR[5] around the memories' ends, 1.47 ns of
# slew against 0.595 ns after the ECO stage's routing.
proc buffer_macro_inputs {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) < $distance * $dbu} {
            continue
        }
        # just outside the edge that holds the pin
        set macro [[$iterm getInst] getBBox]
        if {$y - [$macro yMin] < [$macro yMax] - $y} {
            set y [expr {[$macro yMin] - 2 * $dbu}]
        } else {
            set y [expr {[$macro yMax] + 2 * $dbu}]
        }
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_input_ -net_name macro_input_net_
        incr count
    }
    puts "eco: $count memory input pins driven from a buffer beside them"
    return $count
}

# Clock sinks that routing left over their slew limit get a buffer beside them. In run P14
# six sample registers hung 480 um from an upper branch buffer of smp_clk, and two core
# registers 250 um from one of core_clk: 176 ps at the typical corner against 150 ps, which
# the clock stage's 0.19 ns at the slow corner on estimated wires had let through. Sinks on
# branch nets see as little as 1.18 times their typical slew at the slow corner, so 0.17 ns
# there stands for 0.144 ns at the typical corner.
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
remove_fillers
repair_clock_slew 0.17 0
buffer_macro_inputs 50
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_slew_pins
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# Every signal net is routed again, globally and in detail, as in the routing stage. Routing
# only the nets that repair touched, along incremental guides, left the router at 630,000
# markers after two rounds on run P11's database, where moved cells met the old wires of
# their neighbours and its own extended points read back as non-orthogonal (DRT-1010).
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        incr added
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $added cells added, $rerouted nets to route again"

# The router keeps the report's file name by reference and an incremental route takes it up
# again: given as a word built in the call, it had been freed by the third repair round of run
# P18, which stopped with ODB-0269 on a line of an earlier report as its file name. One global
# variable holds it for every call.
set ::congestion_report $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
source $::env(HOOKS)/global_route.tcl
pin_access
global_route -congestion_report_file $::congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(HOOKS)/post_global_route.tcl
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# The database is written before each extraction, which drops the router's patches: run
# P13 wrote it after, and the sign-off found 19,244 minimum-area misses on Metal2 to Metal4.
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: after"
extract 5_4_eco

# The new routing moves wires, adds jumpers and antenna diodes, and so moves slews and hold
# again: run P13 ended with 23 SRAM input pins over their slew limit (worst 1.47 ns, behind
# diodes and detours that the first repair never saw) and one hold miss of 36 ps at the fast
# corner. A second repair on the new parasitics then routes again only the nets whose cells
# were added, resized or moved.
proc eco_violations {} {
    set slews [llength [eco_slew_pins]]
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 0.19} {
            incr slews
        }
    }
    set hold [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    puts [format "eco: %d core and clock pins over their slew limit, worst hold %.3f ns, worst setup %.3f ns" $slews $hold $setup]
    return [expr {$slews > 0 || $hold < 0.0 || $setup < 0.0}]
}

# Run P17's second repair read +0.091 ns of setup on its own estimate and -0.181 ns once the
# changed nets were routed and extracted again, and it left one SRAM input 15 ps over its
# limit, so the repair goes on until the extracted database is clean, at most three times,
# each round aiming further above zero.
set repair_round 0
while {[eco_violations] && $repair_round < 3} {
    set setup_margin [expr {0.05 + 0.15 * $repair_round}]
    incr repair_round
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental
    repair_clock_slew 0.17 0
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_slew_pins
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    global_connect
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: repair round $repair_round after routing, $changed cells added, resized or moved, [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $::congestion_report
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
    puts "eco: after repair round $repair_round"
    extract 5_4_eco
}
