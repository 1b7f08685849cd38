# One round of repair of revision 2's routed ECO on its extracted wires, as release 1.2's
# ECO stage repairs its own, in a session of its own: it reads the parasitics that
# flow/rev2_route.tcl extracted, and no detailed route follows an extraction in one session
# (the stage's third run stopped on DRT-1010 where one had). Release 1.2's cells keep their
# places and masters; the patch's cells and the buffers of earlier repair may be resized,
# and each resized cell is legalized and its nets routed again with the new buffers.
# It writes its verdict to 5_4_eco_repair.txt: "clean" with nothing to repair, "unrepaired"
# when repair changed no cell, and otherwise "repaired" with the new guides for
# flow/rev2_route.tcl in 5_4_eco_repair_groute.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_4_eco_input.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/rev2_procs.tcl
dict for {corner scale} $::corner_scales {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
set verdict [open $::env(RESULTS_DIR)/5_4_eco_repair.txt w]
if {![eco_violations]} {
    puts "eco: the extracted wires leave nothing to repair"
    puts $verdict clean
    close $verdict
    exit
}

remove_fillers
set ::start_cells [dict create]
set ::start_masters [dict create]
foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
}
set ::start_nets [dict create]
foreach net [$block getNets] {
    dict set ::start_nets [$net getName] 1
}
set ::touched_nets [dict create]

# Release 1.2's cells by name, from its final DEF, each with its own dont_touch flag.
proc release_cell_names {} {
    set path [file join [file dirname $::env(RESULTS_DIR)] base 6_final.def]
    set def [open $path r]
    set names [dict create]
    set inside 0
    while {[gets $def line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set names $name 0
        }
    }
    close $def
    if {[dict size $names] == 0} {
        utl::error FLW 964 "eco: no cells read from $path"
    }
    set block [ord::get_db_block]
    dict for {name flag} $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst isDoNotTouch]} {
            dict set names $name 1
        }
    }
    return $names
}

# Holds release 1.2's cells (1) or gives them back the flag that they had (0): release
# 1.2's macro buffers are dont_touch of their own (flow/macro_buffers.tcl).
proc hold_release_cells {flag} {
    set block [ord::get_db_block]
    foreach name [dict keys $::release_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch [expr {$flag || [dict get $::release_cells $name]}]
        }
    }
}

# Release 1.2's cells take their own masters back, should repair have resized one although
# it was held; a release 1.2 cell that repair removed stops the round.
proc restore_release_masters {} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $::start_masters {
        if {![dict exists $::release_cells $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 965 "eco: repair removed release 1.2's cell $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    puts "eco: $restored release 1.2 cells resized by repair took their own masters back"
}

# What slew repair leaves: it resizes a release 1.2 driver, which then takes its own master
# back (28, 30 and 32 such cells in run E28's rounds), and some drivers of the patch's are
# already at their largest size (the scan net of epoch_shift[18], 1.51 ns in every round of
# run E28). Each net with a pin still over its limit takes a buffer at its driver that
# drives all its loads; clock nets are left to the clock steps.
set ::slew_buffer sg13g2_buf_8
proc buffer_remaining_slew {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create]
    foreach name [eco_slew_pins] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        dict set nets [$db_net getName] [list $net $db_net]
    }
    set buffered 0
    dict for {name item} $nets {
        lassign $item net db_net
        set driver [driver_of $db_net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] in [list $::clock_buffer $::clock_sink_buffer]
            || [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [$driver getBBox]
        if {[catch {insert_buffer -net [get_full_name $net] -buffer_cell $::slew_buffer -location [list \
                [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
                -buffer_name eco2_slew_ -net_name eco2_slew_net_} message]} {
            puts "eco: $name not buffered: $message"
        } else {
            incr buffered
        }
    }
    puts "eco: [dict size $nets] nets left over their slew limit by slew repair, $buffered of them buffered at their driver"
}

# Setup repair runs with release 1.2's cells held, so that it sizes the patch's cells and
# adds buffers: in run E27's first round, 105 of its 125 resized cells stood at the round's start,
# whose masters went back after it. A step that stops with release 1.2's cells held
# (RSZ-3006 where a held cell is a load that repair would buffer) runs again with them free.
# Slew and hold repair run with them free; each step ends with release 1.2's masters restored.
proc held_repair {command} {
    hold_release_cells 1
    set failed [catch {uplevel #0 $command} message]
    hold_release_cells 0
    if {$failed} {
        puts "eco: with release 1.2's cells held the step stopped ($message): it runs again with them free"
        uplevel #0 $command
    }
    restore_release_masters
}

set ::release_cells [release_cell_names]
puts "eco: [dict size $::release_cells] release 1.2 cells read"

source $::env(HOOKS)/global_route.tcl
block_macro_top_layers
global_route -start_incremental -verbose
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
report_new_clock_slew 0.17 0
set repair_args {-skip_buffer_removal -skip_size_down -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -verbose}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
restore_release_masters
buffer_remaining_slew
held_repair [list repair_timing -setup -setup_margin 0.05 {*}$repair_args]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
restore_release_masters

# The patch's cells and earlier buffers that repair resized are legalized with the new ones.
set resized 0
dict for {name master} $::start_masters {
    if {[dict exists $::release_cells $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        dict unset ::start_cells $name
        incr resized
    }
}
puts "eco: repair resized $resized cells of the patch and of earlier repair"
legalize_new_cells
global_connect

set added [new_insts]
if {[llength $added] == 0} {
    puts "eco: repair changed no cell: what is left stays for the sign-off to judge"
    puts $verdict unrepaired
    close $verdict
    exit
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched_nets [$net getName] 1
        }
    }
}
foreach net [crowding_nets $added 0.5] {
    dict set ::touched_nets [$net getName] 1
}
set routed_nets {}
foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed_nets $net
}
puts "eco: repair on the extracted wires added or resized [llength $added] cells, [llength $routed_nets] nets to route again"
set ::congestion_report $::env(REPORTS_DIR)/5_4_eco_repair_congestion.rpt
global_route -end_incremental -congestion_report_file $::congestion_report -verbose
guides_over_macros $routed_nets
puts "eco: [llength [nets_over_macros $routed_nets]] routed nets cross a memory"
source $::env(HOOKS)/post_global_route.tcl
write_db $::env(RESULTS_DIR)/5_4_eco_repair_groute.odb
puts $verdict "repaired [llength $added]"
close $verdict
