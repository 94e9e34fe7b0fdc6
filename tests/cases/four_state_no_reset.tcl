# Takes the reset off the flop behind one output in a copy of the netlist
# tclsh four_state_no_reset.tcl PORT SOURCE TARGET
# The output buffers between the port and its flop are followed back, and the flop's RESET_B is tied high.
lassign $argv port source target

set file [open $source]
set text [read $file]
close $file

# Returns the start and end of the statement of the cell whose output drives net.
proc driver { text net } {
  foreach pin {X Q} {
    set at [string first ".$pin\($net\)" $text]
    if { $at >= 0 } {
      set start [string last "\n" $text $at]
      while { ![regexp {^\n\s*sg13g2_} [string range $text $start [expr { $start + 40 }]]] } {
        set start [string last "\n" $text [expr { $start - 1 }]]
      }
      return [list $start [string first ";" $text $at]]
    }
  }
  puts stderr "no driver of $net in the netlist"
  exit 1
}

# back through the buffers to the flop
set net $port
for { set hop 0 } { $hop < 8 } { incr hop } {
  lassign [driver $text $net] start end
  set cell [string range $text $start $end]
  if { [string first ".RESET_B(" $cell] >= 0 } {
    break
  }
  if { ![regexp {^\n\s*sg13g2_(buf|dlygate)\w*\s} $cell] || ![regexp {\.A\(([^)]*)\)} $cell -> net] } {
    regexp {^\s*(\S+)} [string trim $cell] -> master
    puts stderr "$port reaches a $master, which is neither a buffer nor a flop"
    exit 1
  }
}
if { [string first ".RESET_B(" $cell] < 0 } {
  puts stderr "no flop found behind $port"
  exit 1
}

regexp {^\s*\S+\s+(\S+)} [string trim $cell] -> flop
set new [regsub {\.RESET_B\([^)]*\)} $cell {.RESET_B(1'b1)}]
set file [open $target w]
puts -nonewline $file [string replace $text $start $end $new]
close $file
puts "$port: flop $flop has lost its reset"
