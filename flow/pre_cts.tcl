# The SRAM clock pins leave the clock nets while the tree is built, and are hung on leaves
# of the register tree afterwards (clock_balance.tcl). Left on the tree, the builder gave
# the macros a tree of their own that clocked them 1.2 ns ahead of the registers around
# them on run P11's placement.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
