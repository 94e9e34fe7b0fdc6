# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]

# Chain 0 holds the pclk flops and chains 1 to 7 the clk flops, so no chain mixes clocks.
set core_chains 7
set band_height 50.0
set first_stage_pattern {*first_stage*}

proc clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set gate_clock [$driver findITerm CLK]
    if { $gate_clock != "NULL" && [$driver findITerm GCLK] != "NULL" } {
      set net [$gate_clock getNet]
    } elseif { [llength [input_pins $driver]] == 1 } {
      set net [[lindex [input_pins $driver] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

proc input_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# A chain runs north along the west half of its strip and back south along the east half, so that it
# starts and ends near the scan pins on the south edge. Within each 50 um band it turns like a serpentine.
proc serpentine { flops band_height northward } {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr { int([ord::dbu_to_microns $y] / $band_height) }]
    set along [expr { $band % 2 ? -$x : $x }]
    if { !$northward } {
      set band [expr { -$band }]
      set along [expr { -$along }]
    }
    lappend keyed [list $band $along [$flop getName] $flop]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc u_order { flops band_height } {
  set by_x [lsort -command [list apply {{a b} {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
  }}] $flops]
  set half [expr { [llength $by_x] / 2 }]
  return [concat [serpentine [lrange $by_x 0 [expr { $half - 1 }]] $band_height 1] \
    [serpentine [lrange $by_x $half end] $band_height 0]]
}

# A driver left without a load is removed with everything that fed only it.
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if { $driver ne "" } {
    foreach iterm [input_pins $driver] {
      lappend inputs [$iterm getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if { $input != "NULL" } {
      remove_unloaded $input
    }
  }
}

proc output_net { flop } {
  set q [$flop findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

proc stitch { index flops } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }

  set previous [$scan_in getNet]
  foreach flop $flops {
    set data [$flop findITerm SCD]
    if { [$data getNet] != "NULL" } {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $flop]
  }

  # Functional mode holds scan_out low, as the RTL does. Without the gate a chain's last flop would show at
  # the port, and one without a reset is unknown after reset.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated
  if { $tied != "NULL" } {
    remove_unloaded $tied
  }
}

# scan flops by clock
set pclk_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  switch -- [clock_port $inst] {
    pclk { lappend pclk_flops $inst }
    clk { lappend clk_flops $inst }
    default { utl::error FLW 811 "Scan flop [$inst getName] is clocked by neither clk nor pclk." }
  }
}

# chains in order
set chains [list [u_order $pclk_flops $band_height]]
set by_x [lsort -command [list apply {{a b} {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}}] $clk_flops]
set strip_size [expr { int(ceil([llength $by_x] / double($core_chains))) }]
for { set strip 0 } { $strip < $core_chains } { incr strip } {
  set first [expr { $strip * $strip_size }]
  lappend chains [u_order [lrange $by_x $first [expr { $first + $strip_size - 1 }]] $band_height]
}

# The last flop of a chain drives scan_out, so it must not be a synchronizer's first stage: such a flop
# moves one place towards the chain's start.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set chain [lindex $chains $index]
  set last [expr { [llength $chain] - 1 }]
  while { $last > 0 && [string match $first_stage_pattern [[lindex $chain $last] getName]] } {
    incr last -1
  }
  if { $last < [llength $chain] - 1 } {
    set chain [concat [lrange $chain 0 [expr { $last - 1 }]] [lrange $chain [expr { $last + 1 }] end] \
      [list [lindex $chain $last]]]
  }
  stitch $index $chain
  puts "Scan chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report
