# Scan chains traced back from scan_out through a netlist, written like the flow's scan report
# tclsh scan_shift.tcl NETLIST REPORT
lassign $argv netlist report

set file [open $netlist]
set text [read $file]
close $file

# driver of every net, and the SCD and A inputs of every cell
array set driver {}
array set master {}
array set scan_input {}
array set buffer_input {}
foreach statement [split $text ";"] {
  if { ![regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins] } {
    continue
  }
  set master($name) $cell
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set net [string trim $net]
    switch -- $pin {
      X - Q { set driver($net) $name }
      SCD { set scan_input($name) $net }
      A { set buffer_input($name) $net }
    }
  }
}

# Each chain is followed from its scan_out port back to its scan_in port. Buffers and delay cells on the
# way are passed, and any other cell ends the trace with an error.
set out [open $report w]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set net "scan_out\[$chain\]"
  set flops {}
  set steps 0
  while { $net ne "scan_in\[$chain\]" } {
    if { ![info exists driver($net)] } {
      puts stderr "chain $chain: net $net has no driver"
      exit 1
    }
    set cell $driver($net)
    if { [info exists scan_input($cell)] } {
      set flops [linsert $flops 0 [string trimleft $cell "\\"]]
      set net $scan_input($cell)
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master($cell)] } {
      set net $buffer_input($cell)
    } else {
      puts stderr "chain $chain: $cell ($master($cell)) in the scan path"
      exit 1
    }
    if { [incr steps] > 1000000 } {
      puts stderr "chain $chain: no scan_in after a million cells"
      exit 1
    }
  }
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach flop $flops {
    puts $out "  $flop"
  }
}
close $out
