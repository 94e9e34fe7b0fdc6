# SRAM clock pins ahead of the registers
# The tree builder balances the SRAM clock pins with the registers and ignores set_clock_latency. We move each
# macro clock pin up its buffer chain as long as the buffer's input arrives no earlier than 0.3 ns before the
# registers' mean at the slow corner, which takes most of the hold at the SRAM inputs off the delay cells.
set block [ord::get_db_block]
set moved {}
set macro_masters [::clock_arrival::macros]

proc slow_arrival { pin_name } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set corners [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  return [dict get $corners slow]
}

set sum 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies $macro_masters] clk] {
  set sum [expr { $sum + [dict get $corners slow] }]
  incr count
}
set target [expr { $sum / $count - 0.3e-9 }]
utl::info FLW 811 [format "Register clock mean %.3f ns, macro clock target %.3f ns." [expr { $sum / $count * 1e9 }] [expr { $target * 1e9 }]]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $macro_masters } continue
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL" } continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set before [slow_arrival $pin_name]
    while { 1 } {
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } break
      set buffer [$driver getInst]
      if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } break
      set upper [[$buffer findITerm A] getNet]
      set upper_driver [$upper getFirstOutput]
      if { $upper_driver eq "NULL" || [llength [$upper getITerms]] > 8 } break
      if { [slow_arrival "[$buffer getName]/A"] < $target } break
      lassign [$iterm getAvgXY] ok x y
      lassign [[$upper_driver getInst] getLocation] driver_x driver_y
      # keep the clock slew at the macro pin
      if { abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 300] } break
      $iterm disconnect
      $iterm connect $upper
    }
    dict set moved $pin_name $before
  }
}

estimate_parasitics -placement
dict for {pin_name before} $moved {
  utl::info FLW 812 [format "%s: %.3f ns before, %.3f ns after." $pin_name [expr { $before * 1e9 }] [expr { [slow_arrival $pin_name] * 1e9 }]]
}

