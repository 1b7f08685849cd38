set block [ord::get_db_block]
set chain_count 8
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_cell_and_port {sg13g2_tiehi L_HI}
if { [info exists ::env(TIEHI_CELL_AND_PORT)] } {
  set tie_cell_and_port $::env(TIEHI_CELL_AND_PORT)
}
lassign $tie_cell_and_port tie_cell tie_pin
set tie_master [[ord::get_db] findMaster $tie_cell]
set low_cell_and_port {sg13g2_tielo L_LO}
if { [info exists ::env(TIELO_CELL_AND_PORT)] } {
  set low_cell_and_port $::env(TIELO_CELL_AND_PORT)
}
lassign $low_cell_and_port low_cell low_pin
set low_master [[ord::get_db] findMaster $low_cell]
set retime_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_2]
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.json
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc lib_cell_is {inst property} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [get_property $cell $property] }]
}

# net seen by the core for a port: the far side of its pad, if it has one
proc core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if { ![$pad isPad] } {
      continue
    }
    foreach other [$pad getITerms] {
      if { $other != $iterm && [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL" } {
        return [$other getNet]
      }
    }
  }
  return $net
}

# net upstream of any buffers
proc unbuffered {net} {
  while { [set source [driver $net]] != "" && [lib_cell_is [$source getInst] is_buffer] } {
    set net [[lindex [signal_inputs [$source getInst]] 0] getNet]
  }
  return $net
}

# traced once a net
proc clock_source {net} {
  if { [info exists ::scan_clock_source($net)] } {
    return $::scan_clock_source($net)
  }
  set ::scan_clock_source($net) [trace_clock $net]
  return $::scan_clock_source($net)
}

# clock port behind a clock pin, through buffers, inverters, clock gates
# and its pad; returns the port, whether the pin sees it inverted, and the
# port's net inside the pad
proc trace_clock {net} {
  set inverted 0
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted $net]
    }
    set source [driver $net]
    if { $source == "" } {
      return [list [$net getName] $inverted $net]
    }
    set inst [$source getInst]
    if { [$inst isPad] } {
      set port [[lindex [signal_inputs $inst] 0] getNet]
      return [list [[lindex [$port getBTerms] 0] getName] $inverted $net]
    }
    if { [lib_cell_is $inst is_inverter] } {
      set inverted [expr { !$inverted }]
    }
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set inputs [signal_inputs $inst]
      if { [llength $inputs] != 1 } {
        return [list [$inst getName] $inverted $net]
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
}

# second stage behind a synchronizer's first stage, which is fed by a port,
# a tie or another clock and feeds only the second stage; empty for any
# other flop
proc second_stage {flop} {
  set clock [lindex [clock_source [[$flop findITerm CLK] getNet]] 0]
  set net [unbuffered [[$flop findITerm D] getNet]]
  set foreign [expr { [llength [$net getBTerms]] > 0 }]
  set source [driver $net]
  if { $source != "" } {
    set inst [$source getInst]
    set source_clock [$inst findITerm CLK]
    if { [$inst isPad] || [llength [signal_inputs $inst]] == 0 } {
      set foreign 1
    } elseif { $source_clock != "NULL" && [lindex [clock_source [$source_clock getNet]] 0] != $clock } {
      set foreign 1
    }
  }
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { !$foreign || [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D" } {
    return ""
  }
  set second [[lindex $loads 0] getInst]
  if { [lindex [clock_source [[$second findITerm CLK] getNet]] 0] != $clock } {
    return ""
  }
  return $second
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# scan flops with place and clock
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] == "NULL" || [$master findMTerm CLK] == "NULL" } {
    continue
  }
  lassign [center $inst] x y
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  lappend flops [list $inst $x $y $clock $inverted]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# chain i runs from smp_data[i] to scan_out[i], and the bands go to the
# chains in the order of their input pads from south to north
set pads {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set box [[$block findBTerm "smp_data\[$chain\]"] getBBox]
  lappend pads [list $chain [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set band_chains {}
foreach pad [lsort -integer -index 1 $pads] {
  lappend band_chains [lindex $pad 0]
}

# eight bands of equal count by y, except that a synchronizer's second
# stage joins the band of its first
set band_of {}
set second_of {}
for { set index 0 } { $index < $flop_count } { incr index } {
  dict set band_of [lindex $flops $index 0] [expr { $index * $chain_count / $flop_count }]
}
foreach flop $flops {
  set second [second_stage [lindex $flop 0]]
  dict set second_of [lindex $flop 0] $second
  if { $second != "" && [dict exists $band_of $second] } {
    dict set band_of $second [dict get $band_of [lindex $flop 0]]
  }
}

# in each band one group a clock, west to east by mean x, each group in
# columns west to east and serpentine in y
set dbu [$block getDbUnitsPerMicron]
for { set band 0 } { $band < $chain_count } { incr band } {
  set members {}
  foreach flop $flops {
    if { [dict get $band_of [lindex $flop 0]] == $band } {
      lappend members $flop
    }
  }
  set height [expr { [lindex $members end 2] - [lindex $members 0 2] + $dbu }]

  # falling-edge flops lead the chain, with their clock's group next, since
  # behind a rising flop they would only copy it and behind a lockup latch
  # they would race it
  set order [lsort -integer -index 1 [lsearch -all -inline -index 4 $members 1]]

  # Otherwise the sample clock's group leads, since the scan input is a sample
  # pin and the flow times it against smp_clk. A chain that began in another
  # domain took the crossing bound from that pin, which a TCK flop far from the
  # west edge missed. The TCK group ends the chain, behind the core clock's, so
  # that no chain joins the sample clock and TCK directly.
  set scan_in_clock smp_clk
  set last_clock tck

  set clocks {}
  foreach clock [lsort -unique [lmap flop $members { lindex $flop 3 }]] {
    set group [lsearch -all -inline -index 4 [lsearch -all -inline -index 3 $members $clock] 0]
    if { [llength $group] > 0 } {
      set mean [expr { [tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / [llength $group] }]
      if { [lsearch -index 3 $order $clock] >= 0 } {
        set mean -2
      } elseif { $clock eq $scan_in_clock } {
        set mean -1
      } elseif { $clock eq $last_clock } {
        set mean 2147483647
      }
      lappend clocks [list $clock $mean [lsort -integer -index 1 $group]]
    }
  }

  foreach entry [lsort -integer -index 1 $clocks] {
    set group [lindex $entry 2]
    set west [lindex $group 0 1]
    set width [expr { [lindex $group end 1] - $west + $dbu }]
    # columns about sqrt(3 w h / n) wide gave the shortest serpentine
    set column [expr { max($dbu, int(sqrt(3.0 * $width * $height / [llength $group]))) }]
    set columns {}
    foreach flop $group {
      dict lappend columns [expr { ([lindex $flop 1] - $west) / $column }] $flop
    }
    foreach index [lsort -integer [dict keys $columns]] {
      if { $index % 2 == 0 } {
        lappend order {*}[lsort -integer -index 2 [dict get $columns $index]]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 2 [dict get $columns $index]]
      }
    }
  }

  # a synchronizer's second stage follows its first in shift too, so the
  # first stage feeds nothing but the second
  foreach flop $order {
    set second [dict get $second_of [lindex $flop 0]]
    set index [lsearch -exact -index 0 $order $second]
    if { $second != "" && $index >= 0 } {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      set order [linsert $order [expr { [lsearch -exact -index 0 $order [lindex $flop 0]] + 1 }] $moved]
    }
  }

  # a first stage without its second never ends the chain, where it would
  # drive the scan_out gate, so it moves to the head of its clock's run
  set end [lindex $order end]
  if { [dict get $second_of [lindex $end 0]] != "" } {
    set start [expr { [llength $order] - 1 }]
    while { $start > 0 && [lindex $order [expr { $start - 1 }] 3] == [lindex $end 3] } {
      incr start -1
    }
    if { $start == [llength $order] - 1 } {
      puts "scan: band $band ends on the synchronizer stage [[lindex $end 0] getName]"
    }
    set order [linsert [lrange $order 0 end-1] $start $end]
  }
  set chain_order([lindex $band_chains $band]) $order
}

# Head retiming: the tester drives a scan input and scan enable up to 16 ns after the rising
# shift edge and may change them right at it, while a core clock head sees that edge some
# 3.7 ns later at the slow corner. Fed straight from its pad, such a head needed 4.5 ns of
# hold delay, which also lay on the sample port's functional path into the same scan input
# and broke its 7.5 ns bound by 4.5 ns (run P13). A scan flop on the inverted head clock
# takes the pin at the falling edge instead, half a period after the tester's edge, and the
# head takes it from there at the next rising edge: the load order and the number of shift
# cycles stay as they were. It selects its scan input with scan enable straight from the pad
# (the delay cells for the SCE hold of the rising-edge flops stay out of its path) and takes
# a constant outside shift, so that nothing of the sample port reaches it in the functional
# modes. A sample clock head keeps its pin: its hold delay fits in the sample period.
proc retime_head {chain head scan_in scan_en_net cells} {
  set block [ord::get_db_block]
  dict with cells {}
  lassign $head inst x y clock inverted
  set name "scan_retime_$chain"
  set retime [odb::dbInst_create $block $retime_master $name]
  set inverter [odb::dbInst_create $block $inverter_master "${name}_clock"]
  set low [odb::dbInst_create $block $low_master "${name}_low"]
  set high [odb::dbInst_create $block $tie_master "${name}_high"]
  set clock_net [odb::dbNet_create $block "${name}_clock_net_"]
  set low_net [odb::dbNet_create $block "${name}_low_net_"]
  set high_net [odb::dbNet_create $block "${name}_high_net_"]
  set q_net [odb::dbNet_create $block "${name}_q_net_"]
  [$inverter findITerm A] connect [[$inst findITerm CLK] getNet]
  [$inverter findITerm Y] connect $clock_net
  [$low findITerm $low_pin] connect $low_net
  [$high findITerm $tie_pin] connect $high_net
  [$retime findITerm CLK] connect $clock_net
  [$retime findITerm D] connect $low_net
  [$retime findITerm RESET_B] connect $high_net
  [$retime findITerm SCD] connect $scan_in
  [$retime findITerm SCE] connect $scan_en_net
  [$retime findITerm Q] connect $q_net
  foreach new_inst [list $retime $inverter $low $high] {
    $new_inst setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $new_inst setPlacementStatus PLACED
  }
  return [list $q_net "{\"name\": [json_string $name], \"kind\": \"retime\", \"clock\": \"$clock\", \"edge\": \"fall\",\
    \"inverter\": [json_string "${name}_clock"]}"]
}

# stitch, with a lockup latch where the clock changes
set scan_en_net [core_net scan_en]
set scan_en [$scan_en_net getName]
set chains {}
set latch_total 0
set retime_total 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [core_net "smp_data\[$chain\]"]
  set previous_net $scan_in
  set previous ""
  set cells {}
  set latches 0
  set wire 0
  set head [lindex $chain_order($chain) 0]
  if { [lindex $head 3] ne $scan_in_clock && ![lindex $head 4] } {
    set masters [dict create retime_master $retime_master inverter_master $inverter_master \
      low_master $low_master low_pin $low_pin tie_master $tie_master tie_pin $tie_pin]
    lassign [retime_head $chain $head $scan_in $scan_en_net $masters] previous_net retime_cell
    lappend cells $retime_cell
    incr retime_total
  }
  foreach flop $chain_order($chain) {
    lassign $flop inst x y clock inverted
    if { $previous != "" } {
      set wire [expr { $wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2]) }]
    }
    if { $previous != "" && [lindex $previous 3] != $clock } {
      lassign $previous previous_inst previous_x previous_y previous_clock previous_inverted
      # the latch is open while the clock itself is low, so behind a
      # falling-edge flop it takes the clock ahead of the inversion
      set gate_net [[$previous_inst findITerm CLK] getNet]
      if { $previous_inverted } {
        set gate_net [lindex [clock_source $gate_net] 2]
      }
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_high"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $gate_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      foreach new_inst [list $latch $tie] {
        $new_inst setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
        $new_inst setPlacementStatus PLACED
      }
      lappend cells "{\"name\": [json_string $name], \"kind\": \"lockup\", \"clock\": \"$previous_clock\",\
        \"gate\": [json_string [string map {\\ {}} [$gate_net getName]]]}"
      set previous_net $latch_net
      incr latches
    }

    [$inst findITerm SCD] connect $previous_net
    set q [$inst findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set edge [expr { $inverted ? "fall" : "rise" }]
    lappend cells "{\"name\": [json_string [string map {\\ {}} [$inst getName]]], \"kind\": \"flop\", \"clock\": \"$clock\", \"edge\": \"$edge\"}"
    set previous $flop
    set previous_net [$q getNet]
  }

  # the last q replaces smp_data on the scan_out gate, found behind the output
  # pad through buffers and inverters
  set net [core_net "scan_out\[$chain\]"]
  while { [set source [driver $net]] != "" && [llength [signal_inputs [$source getInst]]] == 1 } {
    set net [[lindex [signal_inputs [$source getInst]] 0] getNet]
  }
  set gate [[driver $net] getInst]
  set rewired 0
  foreach iterm [signal_inputs $gate] {
    if { [unbuffered [$iterm getNet]] == $scan_in } {
      $iterm disconnect
      $iterm connect $previous_net
      set rewired 1
      break
    }
  }
  if { !$rewired } {
    error "scan: [$gate getName] behind scan_out\[$chain\] does not take smp_data\[$chain\]"
  }

  incr latch_total $latches
  set length [llength $chain_order($chain)]
  puts [format "scan: chain %d  %4d flops  %d lockup latches  %.1f mm between flops  through %s" \
    $chain $length $latches [expr { $wire / 1000.0 / $dbu }] [$gate getName]]
  lappend chains "  {\"chain\": $chain, \"scan_in\": \"smp_data\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\",\
    \"scan_enable\": \"scan_en\", \"length\": $length, \"lockup_latches\": $latches, \"cells\": \[\n    [join $cells ",\n    "]\n  \]}"
}

puts "scan: $flop_count flops on $chain_count chains, $latch_total lockup latches, $retime_total head retiming flops"

file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "{\"scan_enable_net\": [json_string $scan_en], \"chains\": \[\n[join $chains ",\n"]\n\]}"
close $out
puts "scan: chains written to $chain_file"
