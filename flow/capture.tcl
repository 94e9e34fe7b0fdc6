# SRAM capture flops at their macro pins
# Global placement pulls each capture flop towards the logic that reads it, up to 260 um from its SRAM output,
# and the wire then loads the macro's output close to its 64 fF limit. The flops are moved in front of their
# pins here, and detailed placement legalizes them there. The long wire moves to the flop's output, which the
# resizer buffers.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 2.0]

proc data_outputs { macro } {
  set outputs {}
  foreach output [$macro getITerms] {
    if { [string match {[AB]_DOUT*} [[$output getMTerm] getName]] && [$output getNet] ne "NULL" } {
      lappend outputs $output
    }
  }
  return $outputs
}

proc loads_of { output } {
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm ne $output && [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# placement buffers
# Timing-driven placement can put a buffer between an output and its flop, which would then stay far away. Such
# a buffer is taken out by hand, since remove_buffers with a name it cannot match strips every buffer.
set buffers 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach output [data_outputs $macro] {
    foreach load [loads_of $output] {
      set buffer [$load getInst]
      if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        continue
      }
      set buffered {}
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          set buffered [$iterm getNet]
        }
      }
      set moved_loads {}
      foreach iterm [$buffered getITerms] {
        if { [$iterm getInst] ne $buffer } {
          lappend moved_loads $iterm
        }
      }
      odb::dbInst_destroy $buffer
      foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect [$output getNet]
      }
      if { [llength [$buffered getITerms]] == 0 && [llength [$buffered getBTerms]] == 0 } {
        odb::dbNet_destroy $buffered
      }
      incr buffers
    }
  }
}

set moved 0
set longest 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach output [data_outputs $macro] {
    set loads [loads_of $output]
    if { [llength $loads] == 0 } {
      continue
    }

    # every data output drives one flop's data pin
    set flop [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
    if { $flop eq "NULL" || ![[$flop getMaster] isSequential] || [[[lindex $loads 0] getMTerm] getName] ne "D" } {
      utl::error FLW 871 "[$macro getName]/[[$output getMTerm] getName] must drive exactly one flop's D pin."
    }
    if { [$flop getPlacementStatus] ne "PLACED" } {
      continue
    }

    lassign [$output getAvgXY] found pin_x pin_y
    if { !$found } {
      utl::error FLW 872 "[$macro getName]/[[$output getMTerm] getName] has no pin shape."
    }
    set master [$flop getMaster]
    set x [expr { $pin_x - [$master getWidth] / 2 }]
    if { $pin_y < $middle } {
      set y [expr { [$box yMin] - $gap - [$master getHeight] }]
    } else {
      set y [expr { [$box yMax] + $gap }]
    }
    lassign [$flop getLocation] old_x old_y
    set distance [expr { abs($old_x - $x) + abs($old_y - $y) }]
    set longest [expr { max($longest, $distance) }]
    $flop setLocation $x $y
    incr moved
  }
}
utl::info FLW 873 [format "Capture flops: %d moved to their SRAM pins, the farthest by %.1f um, %d buffers removed." \
  $moved [ord::dbu_to_microns $longest] $buffers]
