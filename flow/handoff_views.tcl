read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)

# cells without devices: core fill, pad fillers and corners, bond pads
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {*SPACER} [$master getType]] || [$master getType] eq "COVER"} {
            lappend spacers [$master getName]
        }
    }
}

# Antenna diodes stay in both netlists, unlike the flow's own, because the SPEF
# names their pins and would not annotate their nets without them.
write_verilog -remove_cells $spacers $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $spacers $out/$design.pg.v

# The bond pads on TopMetal2 are the pins, and every layer is obstructed over the
# die. The die is reached only by bond wires.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
