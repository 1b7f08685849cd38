read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
        puts "handoff: lef macro [$master getName] class [$master getType]\
            size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]\
            pins [llength $pins] {$pins}"
    }
}
