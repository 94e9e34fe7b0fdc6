# Route of a metal ECO's changed nets, in a session of its own read from DEF
# Every other net is held as fixed special wiring, so the router cannot redraw it. The session starts from
# DEF because, read from the routed database, the detailed router crashed while writing its pin access points.
proc env_var_exists_and_non_empty { name } {
  return [expr { [info exists ::env($name)] && $::env($name) ne "" }]
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if { [env_var_exists_and_non_empty ADDITIONAL_LEFS] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(HIC_ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_words { path } {
  set input [open $path r]
  set words [regexp -all -inline {\S+} [read $input]]
  close $input
  return $words
}

# nets to route
set routed {}
foreach name [read_words $::env(HIC_ECO_ROUTE_NETS)] {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 870 "Net $name to be routed is not in [file tail $::env(HIC_ECO_ROUTE_DEF)]."
  }
  dict set routed $name 1
}

# pins that the change connects, with room for their access
# A held wire that crosses such a pin on Metal1 or Metal2 can leave the pin no access, so its net stays free
# for the router to move.
set clear_layers {Metal1 Via1 Metal2}
set clear_margin [ord::microns_to_dbu 0.5]
set clear_boxes {}
foreach {instance pin} [read_words $::env(HIC_ECO_ROUTE_PINS)] {
  set inst [$block findInst $instance]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    utl::error FLW 871 "Pin $instance/$pin is not in [file tail $::env(HIC_ECO_ROUTE_DEF)]."
  }
  set box [[$inst findITerm $pin] getBBox]
  lappend clear_boxes [list [expr { [$box xMin] - $clear_margin }] [expr { [$box yMin] - $clear_margin }] \
    [expr { [$box xMax] + $clear_margin }] [expr { [$box yMax] + $clear_margin }]]
}

proc crosses_pins { layer x1 y1 x2 y2 } {
  if { [$layer getName] ni $::clear_layers } {
    return 0
  }
  foreach box $::clear_boxes {
    lassign $box left bottom right top
    if { $x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom } {
      return 1
    }
  }
  return 0
}

# held wires
# Each net is copied shape by shape into special wires, which the router keeps as fixed.
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set layers {}
foreach layer [$tech getLayers] {
  dict set layers [$layer getId] $layer
}

proc net_shapes { wire } {
  set shapes {}
  $::path_itr begin $wire
  while { [$::path_itr getNextPath $::path] } {
    while { [$::path_itr getNextShape $::path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # The path iterator leaves out the router's patches. They are read from the wire's own codes, where the
  # router writes each one as a path of its own: a layer, a point and the rectangle about that point.
  set layer NULL
  set x 0
  set y 0
  set count [$wire length]
  for { set index 0 } { $index < $count } { incr index } {
    set code [expr { [$wire getOpcode $index] & 0x1f }]
    set value [$wire getData $index]
    if { $code == 0 } {
      set layer [dict get $::layers $value]
    } elseif { $code in {1 2 7 8 13} } {
      set layer NULL
    } elseif { $code == 4 } {
      set x $value
    } elseif { $code == 5 } {
      set y $value
    } elseif { $code == 14 } {
      if { $layer eq "NULL" } {
        utl::error FLW 872 "Net [[$wire getNet] getName] has a patch that follows no plain path."
      }
      lassign [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }] left bottom right top
      incr index 3
      lappend shapes [list rect $layer [expr { $x + $left }] [expr { $y + $bottom }] [expr { $x + $right }] \
        [expr { $y + $top }]]
    }
  }
  return $shapes
}

set held 0
set freed {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL" } continue
  set shapes [net_shapes [$net getWire]]
  set crossing 0
  foreach shape $shapes {
    if { [lindex $shape 0] eq "rect" } {
      set crossing [crosses_pins {*}[lrange $shape 1 end]]
    } else {
      lassign $shape - via x y
      set box [$via getBBox]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if { [crosses_pins $layer [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
               [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]] } {
          set crossing 1
        }
      }
    }
    if { $crossing } break
  }
  if { $crossing } {
    lappend freed [$net getName]
    continue
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] eq "rect" } {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    } else {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
  $net setSpecial
  incr held
}
puts "Nets held as fixed wiring: $held, left free beside the changed pins: [llength $freed]"

# route
source [file join [file dirname [info script]] global_route.tcl]
global_route -congestion_report_file $::env(HIC_ECO_ROUTE_CONGESTION)
detailed_route -output_drc $::env(HIC_ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1

set summary [open $::env(HIC_ECO_ROUTE_SUMMARY) w]
puts $summary "violations [detailed_route_num_drvs]"
puts $summary "held $held"
puts $summary "freed $freed"
close $summary
write_def $::env(HIC_ECO_ROUTE_RESULT)
