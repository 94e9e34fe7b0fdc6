# Breaks one scan chain in a copy of the netlist
# tclsh scan_chain_break.tcl CHAIN POSITION REPORT SOURCE TARGET
# The flop after POSITION takes its scan input from the net that feeds the flop at POSITION, so the chain
# skips that flop and comes out one shorter than the scan report says.
lassign $argv chain position report source target

# chain members from the scan report
set flops {}
set current -1
set file [open $report]
while { [gets $file line] >= 0 } {
  if { [regexp {^chain (\d+)} $line -> index] } {
    set current $index
  } elseif { $current == $chain && [string trim $line] ne "" } {
    lappend flops [string map {\\ ""} [string trim $line]]
  }
}
close $file
if { $position < 0 || $position + 1 >= [llength $flops] } {
  puts stderr "chain $chain has [llength $flops] flops, no flop after position $position"
  exit 1
}
set skipped [lindex $flops $position]
set receiver [lindex $flops [expr { $position + 1 }]]

set file [open $source]
set text [read $file]
close $file

# Returns the start and end of an instance statement, for an escaped or a plain instance name.
proc statement { text name } {
  set start [string first " \\$name " $text]
  if { $start < 0 } {
    set start [string first " $name (" $text]
  }
  if { $start < 0 } {
    puts stderr "instance $name not in the netlist"
    exit 1
  }
  set start [string last "\n" $text $start]
  return [list $start [string first ";" $text $start]]
}

# scan input of the skipped flop
lassign [statement $text $skipped] start end
if { ![regexp {\.SCD\(([^)]*)\)} [string range $text $start $end] -> scan_net] } {
  puts stderr "$skipped has no SCD connection"
  exit 1
}

# receiver rewired
lassign [statement $text $receiver] start end
set old [string range $text $start $end]
set new [regsub {\.SCD\([^)]*\)} $old ".SCD($scan_net)"]
if { $new eq $old } {
  puts stderr "$receiver has no SCD connection to move"
  exit 1
}
set file [open $target w]
puts -nonewline $file [string replace $text $start $end $new]
close $file
puts "chain $chain broken: $receiver shifts from [string trim $scan_net], $skipped is skipped"
