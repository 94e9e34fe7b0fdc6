# Placed design and flow settings against the floorplan and scan targets
read_db $::env(HIC_CHECK_ODB)
if { [info exists ::env(HIC_CHECK_DAMAGE)] && $::env(HIC_CHECK_DAMAGE) ne "" } {
  source $::env(HIC_CHECK_DAMAGE)
}

set block [ord::get_db_block]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
if { abs($aspect - 1.4) > 0.01 } {
  fail [format "outline is %.3f:1, not 1.4:1" $aspect]
}

# utilization
# Cells and macros over the core. The outline was sized for 52% once the clock tree and repair have added
# their 18%, so a placed design must lie between 52% / 1.18 (44%) and 52%.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr { 100 * $utilization }] $cell_area $macro_area $core_area]
if { $utilization < 0.44 || $utilization > 0.52 } {
  fail [format "utilization %.1f%% lies outside 44%% to 52%%" [expr { 100 * $utilization }]]
}

# macros
# North row at R0 with its top on the core's top edge, south row at MX on the bottom edge, so that every
# pin row faces the central band. The snapshot stands 200 um below the north row, also at R0.
if { [llength $macros] != 7 } {
  fail "[llength $macros] macros placed, not 7"
}
set north_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  if { [$box xMin] % 5 || [$box yMin] % 5 } {
    fail "macro $name is off the 5 nm manufacturing grid"
  }
  if { [$box yMax] == [$core yMax] } {
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
    if { $orient ne "R0" } {
      fail "north-row macro $name is $orient, not R0"
    }
  } elseif { [$box yMin] == [$core yMin] } {
    if { $orient ne "MX" } {
      fail "south-row macro $name is $orient, not MX"
    }
  } elseif { [master_of $inst] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" } {
    set snapshot $inst
  } else {
    fail "macro $name lies on neither the north nor the south core edge"
  }
}
if { ![info exists snapshot] } {
  fail "the snapshot macro is not in the interior"
} else {
  set gap [microns [expr { $north_bottom - [[$snapshot getBBox] yMax] }]]
  if { [$snapshot getOrient] ne "R0" || abs($gap - 200.0) > 20.0 } {
    fail [format "snapshot is %s, %.1f um below the north row, not R0 about 200 um below" \
      [$snapshot getOrient] $gap]
  }
}

# channels
# Neighbours in a row stand at least 40 um apart. A gap under 200 um is a channel: a soft blockage covers
# it and no cell but a buffer lies in it. The wider gap in the north row is the APB window.
set channels {}
foreach row_edge {yMax yMin} {
  set row {}
  foreach inst $macros {
    if { [[$inst getBBox] $row_edge] == [$core $row_edge] } {
      lappend row [$inst getBBox]
    }
  }
  set row [lsort -command [list apply {{a b} {expr { [$a xMin] - [$b xMin] }}}] $row]
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set west [lindex $row [expr { $index - 1 }]]
    set east [lindex $row $index]
    set width [microns [expr { [$east xMin] - [$west xMax] }]]
    if { $width < 40.0 } {
      fail [format "channel at x = %.1f um is %.1f um wide" [microns [$west xMax]] $width]
    }
    if { $width >= 200.0 } {
      continue
    }
    lappend channels [list [$west xMax] [expr { max([$west yMin], [$east yMin]) }] \
      [$east xMin] [expr { min([$west yMax], [$east yMax]) }]]
  }
}
foreach channel $channels {
  lassign $channel left bottom right top
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top } {
      set covered 1
    }
  }
  if { !$covered } {
    fail [format "channel at x = %.1f um has no soft blockage" [microns $left]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel left bottom right top
    if { $x >= $left && $x < $right && $y >= $bottom && $y < $top && ![string match sg13g2_buf_* [$master getName]] } {
      fail "[$inst getName] ([$master getName]) is placed in the channel at x = [microns $left] um"
    }
  }
}

# pins by edge
set edges {
  west {sample_valid sample_ready sample_i sample_q symbol_start}
  east {bin_valid bin_ready bin_i bin_q bin_index}
  north {apb_*}
  south {clk rst_n pclk presetn scan_en test_mode scan_in scan_out}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "TopMetal1" } {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected ""
  regsub {\[[0-9]+\]$} $name {} base_name
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $base_name] } {
        set expected $edge
      }
    }
  }
  if { $expected eq "" } {
    fail "port $name belongs to no edge"
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set found [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMax] == [$die yMax] ? "north" :
    [$box yMin] == [$die yMin] ? "south" : "inside" }]
  if { $found ne $expected } {
    fail "port $name is on the $found edge, not $expected"
  }
}

# routing layers
# Signals and supplies stop at TopMetal1, which leaves TopMetal2 to the chip grid.
if { $::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "TopMetal1" } {
  fail "the flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to TopMetal1"
}
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $top_layer } {
        fail "supply net [$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}

# scan flops and test enables
# Every flop is a scan flop, and its SCE, like every clock gate's, hangs on scan_en, through buffers at most.
proc through_buffers { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match sg13g2_buf_* [master_of $driver]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if { [string match sg13g2_dfrbp* $master] } {
    fail "flop [$inst getName] ($master) was not replaced by a scan flop"
  }
  # Spare flops are tied off and join no chain until an ECO uses them.
  if { [$inst findITerm SCE] == "NULL" || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [through_buffers [[$inst findITerm SCE] getNet]] ne "scan_en" } {
    fail "SCE of [$inst getName] does not come from scan_en"
  }
  if { [$inst findITerm SCD] != "NULL" } {
    lappend scan_flops $inst
  }
}

# scan chains
# Each chain runs from scan_in[n] to scan_out[n] through SCD and Q, over buffers at most. Chain 0 holds the
# pclk flops and chains 1 to 7 the clk flops, and no chain ends on a synchronizer's first stage.
proc clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [$driver findITerm GCLK] != "NULL" } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [$driver findITerm A] != "NULL" && [llength [$driver getITerms]] <= 4 } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc next_scan_flop { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return $inst
    }
    if { [string match sg13g2_buf_* [master_of $inst]] } {
      set found [next_scan_flop [[$inst findITerm X] getNet]]
      if { $found ne "" } {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [master_of $inst]] } {
      if { [reaches_port [[$inst findITerm X] getNet] $port] } {
        return 1
      }
    }
    # the gate that holds scan_out low in functional mode
    if { [$iterm isInputSignal] && [master_of $inst] eq "sg13g2_and2_1"
         && [string match scan_out_gate_* [$inst getName]] } {
      if { [reaches_port [[$inst findITerm X] getNet] $port] } {
        return 1
      }
    }
  }
  return 0
}

set chained 0
for { set index 0 } { $index < 8 } { incr index } {
  set expected_clock [expr { $index == 0 ? "pclk" : "clk" }]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flop [expr { $net == "NULL" ? "" : [next_scan_flop $net] }]
  set length 0
  set last ""
  while { $flop ne "" && $length <= [llength $scan_flops] } {
    incr length
    if { [clock_port $flop] ne $expected_clock } {
      fail "chain $index holds [$flop getName], which is not clocked by $expected_clock"
    }
    set last $flop
    set flop [next_scan_flop [[$flop findITerm Q] getNet]]
  }
  if { $last eq "" } {
    fail "chain $index is not stitched"
    continue
  }
  if { ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$index\]"] } {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  if { [string match *first_stage* [$last getName]] } {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "Chain $index: $length flops on $expected_clock"
  incr chained $length
}
if { $chained != [llength $scan_flops] } {
  fail "the chains hold $chained of [llength $scan_flops] scan flops"
}

if { [llength $failures] > 0 } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
