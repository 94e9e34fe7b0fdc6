# Damaged hand-off views for check_views: one LEF pin moved, one clock-to-output arc scaled
# usage: tclsh tests/cases/views_bad.tcl VIEWS DAMAGED CORNER_NAME
lassign $argv views damaged corner_name
set moved_pin symbol_start
set move 10.08
set scaled_pin bin_valid
set scale 1.05

# unchanged views as links
file mkdir $damaged
foreach folder { lib spef sdc } {
  file mkdir [file join $damaged $folder]
}
foreach name [concat {hic.gds hic.v hic_lvs.v} [glob -directory $views -tails spef/*.spef sdc/*.sdc lib/*.lib]] {
  if { $name ne "lib/hic_$corner_name.lib" } {
    file link -symbolic [file join $damaged $name] [file join $views $name]
  }
}

# LEF with one pin moved along its edge
set stream [open [file join $views hic.lef]]
set lines [split [read $stream] \n]
close $stream
set pin ""
set moved 0
set output {}
foreach line $lines {
  regexp {^\s*PIN (\S+)} $line -> pin
  if { $pin eq $moved_pin && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2] } {
    set line [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 [expr { $y1 + $move }] $x2 [expr { $y2 + $move }]]
    incr moved
  }
  lappend output $line
}
if { $moved == 0 } {
  error "no shape of pin $moved_pin in [file join $views hic.lef]"
}
set stream [open [file join $damaged hic.lef] w]
puts -nonewline $stream [join $output \n]
close $stream

# Liberty with one clock-to-output arc scaled
set stream [open [file join $views lib/hic_$corner_name.lib]]
set lines [split [read $stream] \n]
close $stream
set pin ""
set clock ""
set scaled 0
set output {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if { $pin eq $scaled_pin } {
    regexp {^\s*related_pin : "([^"]+)";} $line -> clock
  }
  if { $pin eq $scaled_pin && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values] } {
    set values [lmap value [split $values ,] { format %.5f [expr { $value * $scale }] }]
    set line "${indent}values(\"[join $values ,]\");"
    incr scaled
  }
  lappend output $line
}
if { $scaled == 0 } {
  error "no arc of pin $scaled_pin in the $corner_name view"
}
set stream [open [file join $damaged lib/hic_$corner_name.lib] w]
puts -nonewline $stream [join $output \n]
close $stream

set stream [open [file join $damaged damage.txt] w]
puts $stream "pin $moved_pin"
puts $stream "arc $scaled_pin $clock output rise"
close $stream
puts "Damaged views in $damaged: pin $moved_pin moved by $move um, arc $scaled_pin scaled by $scale at $corner_name"
