foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
# Supply connections come from the LEF masters alone, so no Liberty is loaded.
suppress_message ORD 2011
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
puts "handoff: instances [llength [$block getInsts]] ports [llength $ports] {$ports}"

set unsupplied 0
foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
    if {"VDD" ni $nets || "VSS" ni $nets} {
        incr unsupplied
    }
}
puts "handoff: instances without supply $unsupplied"
