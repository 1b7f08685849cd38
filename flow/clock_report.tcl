foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_DATABASE)

# parasitics
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) eq ""} {
    source $::env(CLOCK_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
}

# The arrivals describe the tree itself, so the constraints' OCV derates are taken off.
unset_timing_derate
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

set out [open $::env(CLOCK_OUT) w]
foreach clock [all_clocks] {
    puts $out "clock\t[get_name $clock]"
}

# The gated branches are found by walking back from each sink's net through
# single-input cells to the output of a clock gate, and named by the gate.
array set branch_of {}
proc branch {net} {
    global branch_of
    set name [$net getName]
    if {[info exists branch_of($name)]} {
        return $branch_of($name)
    }
    set branch ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set instance [$driver getInst]
        if {[string match sg13g2_slgcp* [[$instance getMaster] getName]]} {
            set branch [string map {\\ {}} [$instance getName]]
        } else {
            set inputs {}
            foreach iterm [$instance getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] == 1} {
                set branch [branch [[lindex $inputs 0] getNet]]
            }
        }
    }
    set branch_of($name) $branch
    return $branch
}

# sinks: late arrival of each clock's rising edge, and the worst slew
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    set net [$iterm getNet]
    set gated [expr {$net eq "NULL" ? "" : [branch $net]}]
    set slew [get_property $pin slew_max]
    set arrivals {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
                    set arrival [expr {[$path arrival] * 1e9}]
                    if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
                        dict set arrivals $clock $arrival
                    }
                }
            }
            $paths finish
        }
    }
    if {[dict size $arrivals] == 0} {
        puts $out "unclocked\t[get_full_name $pin]\t$kind"
    }
    dict for {clock arrival} $arrivals {
        puts $out "sink\t[get_full_name $pin]\t$kind\t$clock\t$gated\t[format %.4f $arrival]\t$slew"
    }
}
close $out
