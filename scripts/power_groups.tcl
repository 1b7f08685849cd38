set work $::env(POWER_WORK)
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DATABASE)
read_sdc $::env(POWER_SDC)

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# groups as the sign-off forms them: registers, then cells that drive a clock
set table [open $work/groups.tsv w]
foreach inst [all_registers -cells] { puts $table "[plain $inst]\tsequential" }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { puts $table "[plain [$pin instance]]\tclock" }
}
close $table
set pins [open $work/clock_pins.txt w]
foreach pin [get_pins -hierarchical * -filter {direction == input}] {
    if {[llength [get_property $pin clocks]]} { puts $pins [get_full_name $pin] }
}
close $pins
puts "GROUPS DONE"
