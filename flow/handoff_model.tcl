read_liberty $::env(HANDOFF_MODEL)
foreach cell [get_lib_cells */*] {
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    set arcs [join [get_timing_edges -of_objects $cell]]
    puts "handoff: liberty cell [get_name $cell] arcs [llength $arcs] pins [llength $pins] {$pins}"
}
