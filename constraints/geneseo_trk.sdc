# clocks
if {$sdc_mode eq "shift"} {
    set periods {core_clk 40.0 smp_clk 40.0 tck 40.0}
} else {
    set periods {core_clk 7.518 smp_clk 12.219 tck 50.0}
}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
switch $sdc_mode {
    func - mbist {
        # functional and self-test operation, with scan and the reset bypass off
        set_case_analysis 0 [get_ports test_mode]
        # scan enable is held low outside test
        set_case_analysis 0 [get_ports scan_en]
    }
    capture {
        # launch and capture at speed through the functional paths
        set_case_analysis 1 [get_ports test_mode]
        # the capture pulse comes with scan enable low
        set_case_analysis 0 [get_ports scan_en]
        # test mode holds the tap in Test-Logic-Reset, and the tester holds its pins low
        set_case_analysis 0 [get_ports {tms tdi}]
    }
    shift {
        # scan shift, with scan enable left free so that capture paths are timed at the shift clock too
        set_case_analysis 1 [get_ports test_mode]
        # test mode holds the tap in Test-Logic-Reset, and the tester holds its pins low
        set_case_analysis 0 [get_ports {tms tdi}]
    }
    flow {
        # The flow works on all modes at once, so both test controls stay free and their nets
        # are buffered. Test mode is static in every mode, hence untimed.
        set_input_delay 0.0 -clock core_clk [get_ports test_mode]
        set_false_path -from [get_ports test_mode]
        # Scan enable switches between shift and capture and must outlast the clock tree at every
        # scan flop, so its hold is repaired here as in shift. Its setup is timed in shift only,
        # at the 25 MHz shift clock.
        set_input_delay -min 0.0 -clock core_clk [get_ports scan_en]
    }
}

# Repair holds every slew in the flow to 0.75 ns. At the kit's 2.5 ns the reset bypass
# crossed the die through weak gates and drive-2 fanout trees at slews up to 1.5 ns and
# missed its 7.5 ns bound in shift.
if {$sdc_mode eq "flow"} {
    set_max_transition 0.75 [current_design]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# TDO floats outside its shift states, and the kit's tri-state pads are characterized up to
# 10 pF with their own bond-pad wiring
set_load 8.0 [get_ports tdo]
set_max_fanout 8 [current_design]

# Pad ports are timed against their clock at its own pin, where the board sees both. With a
# reference pin at the mean register arrival (run P9) every budget moved by the tree's
# latency, 1.9 ns for smp_clk, and the input hold checks lost that much.

# sample port
if {$sdc_mode ne "shift"} {
    set outside {-clock smp_clk}
    set_input_delay {*}$outside -max 5.5 [get_ports {smp_data[*]}]
    set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*]}]
}

# scan port
if {$sdc_mode in {shift capture flow}} {
    set outside {-clock core_clk}
    set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
}
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 16.0 [get_ports {smp_data[*] scan_en}]
    set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] scan_en}]
} elseif {$sdc_mode in {capture flow}} {
    # the tester strobes scan outputs only while shifting, never at the functional clock rates
    set_false_path -to [get_ports {scan_out[*]}]
}
if {$sdc_mode eq "flow"} {
    # The sample pins are the scan inputs in shift, where the tester drives them against
    # core_clk. Each chain takes its pin in a flop of its head's clock (a sample clock head, or
    # a retiming flop on the falling core clock edge), so the sample port's own budget also
    # bounds the path into that scan input, and the flow repairs it as such.
    set_input_delay -min 0.0 -clock core_clk -add_delay [get_ports {smp_data[*]}]
}

# tap
set outside {-clock tck}
if {$sdc_mode in {func mbist flow}} {
    set_input_delay {*}$outside -max 20.0 [get_ports {tdi tms}]
    set_input_delay {*}$outside -min 0.0 [get_ports {tdi tms}]
}

# TDO launches on the falling edge of TCK and the tester strobes it on the falling edge one period later.
# That leaves 50 - 22 = 28 ns for about 6.6 ns of pad, tree, flop and tri-state pad at 10 pF.
set_output_delay {*}$outside -clock_fall -max 22.0 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports tdo]

# asynchronous inputs
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock smp_clk [get_ports epoch]

# reset and epoch are synchronized on entry, so only their spread across the die is bounded
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n epoch}]
# their synchronizers take care of hold, since the pins have no edge relation to any clock
set_false_path -hold -from [get_ports {rst_n epoch}]

# Capture at the shift rate pulses one clock per pattern, so no functional path is launched
# and captured across clocks in one pulse. While shifting, every scan flop selects its scan
# input, since scan_en reaches each SCE pin through buffers only (check_scan_enable.py proves
# it on the final netlist), yet the kit's flops still check hold at D. Hold across clocks is
# therefore excepted at those D pins in shift; the chains themselves stay timed.
if {$sdc_mode eq "shift"} {
    set core_data [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "lib_pin_name == D"]
    # Hold across clocks at D pins, shift only, by the capture protocol above. With test_mode
    # high and the TAP held in reset, tck and smp_clk meet core_clk at D pins in shift; every
    # core_clk register there is a scan flop or a lockup latch.
    set_false_path -hold -from [get_clocks tck] -to $core_data
    # the sample word's crossing into the core, at D pins in shift only, as above
    set_false_path -hold -from [get_clocks smp_clk] -to $core_data
    # The core clock gates' enables are reached from tck registers too. Their SCE pins are on
    # the same buffers from scan_en, so in shift every gate is open whatever GATE holds.
    set core_gate_enables {}
    foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] {
        set clocks [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]
        if {"core_clk" in [lmap clock $clocks {get_name $clock}]} {
            lappend core_gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        }
    }
    set_false_path -hold -from [get_clocks {tck smp_clk}] -to $core_gate_enables
}

# crossings
if {$sdc_mode ne "shift"} {
    # sample words wait in their register until the core has synchronized the toggle, so one core period bounds them
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
    # the toggle synchronizer in the core domain covers hold
    set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

    # the packer reset reaches the sample domain through a synchronizer
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
    # hold is covered by that synchronizer
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

    # ring requests and self-test starts are held by the tap until their toggle is synchronized in the core
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
    # the toggle synchronizer in the core domain covers hold
    set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

    # results and status are held by the core until their toggle is synchronized in the tap
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
    # the toggle synchronizer in the tap domain covers hold
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}
