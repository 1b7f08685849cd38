set work $::env(POWER_WORK)
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DATABASE)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)
# the power of a design with many clock gates came out at 1e24 W on several
# threads, so it runs on one
set_thread_count 1

# the tree buffers that clock-tree synthesis inserts
set tree [llength [get_cells -quiet clkbuf_*]]
set mode $::env(POWER_CLOCK)
if {$mode eq "auto"} { set mode [expr {$tree ? "propagated" : "ideal"}] }
puts "CLOCK MODE $mode $tree"
estimate_parasitics -placement

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# groups as the sign-off forms them: registers, then cells that drive a clock,
# found with the macros' own clocked arcs
set group [dict create]
set clocked {}
set groups [open $::env(POWER_GROUPS)]
while {[gets $groups line] >= 0} {
    lassign [split $line \t] name kind
    dict set group $name $kind
}
close $groups
set pins [open $::env(POWER_CLOCK_PINS)]
while {[gets $pins line] >= 0} { lappend clocked [get_pins $line] }
close $pins

# The timer runs a defined clock at its period even where the workload gates or
# stops it, so the clocks go and every activity comes from the simulation. The
# slews in the tree are then the ones that its buffers and wires give.
delete_clock [all_clocks]
if {$mode eq "ideal"} {
    # no tree yet: each clock pin sees the slew of a leaf buffer
    set_assigned_transition $::env(POWER_IDEAL_SLEW) $clocked
}
sta::redirect_string_begin
read_saif -scope geneseo_trk_tb/dut $::env(POWER_SAIF)
set said [sta::redirect_string_end]
puts -nonewline $said

# The timer fails on a design with little activity, so the share is judged first.
set count 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { incr count }
    }
}
set read 0
regexp {Annotated (\d+) pin} $said -> read
if {$count == 0 || 100.0 * $read / $count < $::env(POWER_MIN_ANNOTATED)} {
    puts "PINS $count"
    puts "ANNOTATED $read"
    puts "COVERAGE LOW"
    exit
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set group [string map {\\ {}} [$inst getName]] macro
    } elseif {[string match PAD* [$master getType]]} {
        dict set group [string map {\\ {}} [$inst getName]] pad
    }
}

set table [open $work/instances.tsv w]
set left [open $work/unannotated.txt w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set kind combinational
    if {[dict exists $group $name]} { set kind [dict get $group $name] }
    if {[$inst liberty_cell] eq "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [get_property $pin direction] eq "output"} {
                puts "NO LIBERTY [get_property $inst ref_name]"
                break
            }
        }
        continue
    }
    puts $table [join [list $name [get_property $inst ref_name] $kind {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr count
        if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
            incr annotated
        } else {
            puts $left [get_full_name $pin]
        }
    }
}
close $table
close $left
puts "PINS $count"
puts "ANNOTATED $annotated"
report_power
puts "POWER DONE"
