foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
puts "handoff: instances [llength [get_cells *]] ports [llength [get_ports *]]"

read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# worst path of each group, both checks
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A driver without a load has no wire to extract, and neither has a port that
# meets its pad cell's pad pin under the bond pad. Every other net must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set section ""
set counts [dict create unannotated 0 partial 0 unloaded 0 bonded 0]
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
        dict set counts $section $count
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        puts "handoff: partially annotated net of $name"
        continue
    }
    # a port's net carries its name
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "handoff: unannotated driver $name not found"
        continue
    }
    set net [lsearch -all -inline -not $net NULL]
    set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    set ports [expr {$net eq "" ? {} : [get_ports -quiet -of_objects $net]}]
    set pad_pins [lsearch -all [lmap pin $pins { get_property $pin lib_pin_name }] pad]
    if {[llength $pins] + [llength $ports] <= 1} {
        dict incr counts unloaded
    } elseif {[llength $ports] == 1 && [llength $pins] == 1 && [llength $pad_pins] == 1} {
        dict incr counts bonded
    } else {
        puts "handoff: unannotated net of $name"
    }
}
puts "handoff: nets [llength [get_nets *]] unannotated drivers [dict get $counts unannotated]\
    (without load [dict get $counts unloaded], port at pad [dict get $counts bonded])\
    partially annotated [dict get $counts partial]"
