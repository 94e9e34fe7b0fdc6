# Metal-only ECO on the signed-off layout
set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIC_ECO_ODB)
read_sdc $::env(HIC_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set report [open $::env(HIC_ECO_REPORT) w]
proc say { line } {
  puts $line
  puts $::report $line
  flush $::report
}

proc refuse { number text } {
  utl::error FLW 860 "[file tail $::env(HIC_ECO_FILE)] line $number: $text"
}

proc microns { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc place_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

say "Metal-only ECO [file tail [file dirname $::env(HIC_ECO_FILE)]] on $::env(HIC_ECO_ODB)"

# timing before the change
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HIC_ECO_SPEF_[string toupper $corner])
}

proc report_slack { label } {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    say [format "%s, %s corner: worst setup slack %.4f ns, worst hold slack %.4f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slack "Before, on sign-off's parasitics"

# change file
set lines {}
set input [open $::env(HIC_ECO_FILE) r]
set number 0
while { [gets $input text] >= 0 } {
  incr number
  regsub {#.*$} $text {} text
  set words [regexp -all -inline {\S+} $text]
  if { [llength $words] } {
    lappend lines [list $number $words]
  }
}
close $input
if { [llength $lines] == 0 } {
  utl::error FLW 861 "$::env(HIC_ECO_FILE) holds no change"
}

# free spares
# A spare is free while every input is on a net driven by a tie cell and its output drives nothing. Tie
# cells themselves have no input, so they are found only by the tie swap.
proc is_tie { inst } {
  return [expr { [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} }]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc pin_count { net } {
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
}

proc is_free { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } continue
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" && [pin_count $net] > 1 } {
        return 0
      }
      continue
    }
    if { $net eq "NULL" } {
      return 0
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_tie [$driver getInst]] } {
      return 0
    }
    incr inputs
  }
  return [expr { $inputs > 0 }]
}

set spares {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [is_free $inst] } {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
say "Free spares: [join [lmap {master insts} $spares { format "%s %d" $master [llength $insts] }] {, }]"

# dont_touch
# The kit cells that a metal ECO rewires (spares, REVISION ties and their nets) are dont_touch, which also
# stops odb from reconnecting them. The flag is lifted for the edit and set again at the end.
set held {}
proc loosen { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# edits
# Every net that gains or loses a pin is noted, and only those nets are routed again. Every pin that gains a
# net is noted too, since the route must reach it.
set changed {}
proc note_net { net } {
  if { $net ne "NULL" } {
    dict set ::changed [$net getName] $net
  }
}

set connected {}
proc note_pin { iterm } {
  lappend ::connected [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

proc rewire { iterm net } {
  loosen [$iterm getInst]
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  if { $old ne "NULL" } {
    loosen $old
    $iterm disconnect
    note_net $old
  }
  loosen $net
  $iterm connect $net
  note_net $net
  note_pin $iterm
}

# names
# A gate's label stands for its spare in later lines, as in pin:LABEL/PIN.
set labels {}
proc find_inst { number name } {
  if { [dict exists $::labels $name] } {
    return [dict get $::labels $name]
  }
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    refuse $number "no instance or gate label $name"
  }
  return $inst
}

proc find_iterm { number reference } {
  set cut [string last / $reference]
  if { $cut < 1 } {
    refuse $number "$reference is not INSTANCE/PIN"
  }
  set inst [find_inst $number [string range $reference 0 $cut-1]]
  set iterm [$inst findITerm [string range $reference $cut+1 end]]
  if { $iterm eq "NULL" } {
    refuse $number "[$inst getName] ([[$inst getMaster] getName]) has no pin [string range $reference $cut+1 end]"
  }
  return $iterm
}

# clock leaves
# A flop's clock goes to a leaf buffer of the gated tree that clocks the register or gate named. The leaf
# buffers are those of flow/clock_structure.tcl, below exactly one clock gate, and one with a free place under
# the kit's fanout limit of eight is taken, so the branch stays as the tree check expects it.
set leaf_limit 8

proc clock_gate_of { number inst } {
  set seen 0
  while { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    set input [expr { [string match sg13g2_buf_* [[$inst getMaster] getName]] ? "A" : "CLK" }]
    set iterm [$inst findITerm $input]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"
         || [incr seen] > 8 } {
      refuse $number "no clock gate found above [$inst getName]"
    }
    set inst [[[$iterm getNet] getFirstOutput] getInst]
  }
  return $inst
}

proc leaf_buffers { gate } {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } continue
      if { [string match clock_leaf_* [$inst getName]] } {
        lappend leaves $inst
      } else {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $leaves
}

proc clock_leaf { number name sink } {
  set named [find_inst $number $name]
  if { [string match clock_leaf_* $name] } {
    set gate [clock_gate_of $number [[[[$named findITerm A] getNet] getFirstOutput] getInst]]
    set leaves [list $named]
  } else {
    set gate [clock_gate_of $number $named]
    set leaves [leaf_buffers $gate]
  }
  set best ""
  foreach leaf $leaves {
    set net [[$leaf findITerm X] getNet]
    if { [pin_count $net] - 1 >= $::leaf_limit } continue
    set reach [distance [place_of $leaf] [place_of $sink]]
    if { $best eq "" || $reach < [lindex $best 1] } {
      set best [list $net $reach $leaf]
    }
  }
  if { $best eq "" } {
    refuse $number "no leaf buffer [expr { [llength $leaves] == 1 ? $name : "below [$gate getName]" }] has room for another sink"
  }
  lassign $best net reach leaf
  say "  clock from [$leaf getName] below [$gate getName], [microns $reach] um away"
  set ::clock_changed 1
  return $net
}
set clock_changed 0

# connection references: net:NAME, new:NAME, pin:INSTANCE/PIN and clock:INSTANCE
proc resolve { number reference sink } {
  if { ![regexp {^(net|new|pin|clock):(.+)$} $reference -> kind name] } {
    refuse $number "$reference is none of net:, new:, pin: or clock:"
  }
  switch $kind {
    net {
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        refuse $number "no net $name"
      }
    }
    new {
      if { [$::block findNet $name] ne "NULL" } {
        refuse $number "net $name exists already"
      }
      set net [odb::dbNet_create $::block $name]
    }
    pin {
      set net [[find_iterm $number $name] getNet]
      if { $net eq "NULL" } {
        refuse $number "$name is on no net"
      }
    }
    clock {
      set net [clock_leaf $number $name $sink]
    }
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    refuse $number "[$net getName] is a supply net"
  }
  return $net
}

# Pins that later lines move onto a net count where a spare for that net is sought.
set arriving {}
foreach line $lines {
  lassign $line number words
  if { [lindex $words 0] eq "move" && [regexp {^(net|new):(.+)$} [lindex $words 2] -> kind name] } {
    dict lappend arriving $name [lindex $words 1]
  }
}

# The point that a new gate should sit at is the middle of the pins it will be wired to.
proc pins_near { number reference } {
  set points {}
  if { [regexp {^(net|new|pin):(.+)$} $reference -> kind name] } {
    if { $kind eq "pin" } {
      set net [[find_iterm $number $name] getNet]
      set name [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    set net [$::block findNet $name]
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        lappend points [place_of [$iterm getInst]]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { [dict exists $::arriving $name] } {
      foreach pin [dict get $::arriving $name] {
        lappend points [place_of [[find_iterm $number $pin] getInst]]
      }
    }
  }
  return $points
}

# slack at the nets that the change names, before it
proc net_slacks { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return "none/none"
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slacks {}
  foreach side {slack_max slack_min} {
    set value [get_property $pin $side]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend slacks [format %.3f $value]
    } else {
      lappend slacks none
    }
  }
  return [join $slacks /]
}

set slacks_before {}
foreach line $lines {
  lassign $line number words
  foreach word [lrange $words 1 end] {
    regsub {^[^=:/]+=} $word {} word
    set net NULL
    if { [regexp {^net:(.+)$} $word -> name] } {
      set net [$block findNet $name]
    } elseif { [regexp {^(?:pin:)?(.+)/([^/]+)$} $word -> name pin] && [$block findInst $name] ne "NULL" } {
      set iterm [[$block findInst $name] findITerm $pin]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net ne "NULL" } {
      dict set slacks_before [$net getName] [net_slacks $net]
    }
  }
}

set reach_limit [ord::microns_to_dbu $::env(HIC_ECO_SPARE_REACH)]
set tie_reach [ord::microns_to_dbu 10]
set mapped 0
set swapped 0
set moved 0

foreach line $lines {
  lassign $line number words
  switch [lindex $words 0] {
    gate {
      # gate LABEL CELL PIN=REFERENCE ...
      lassign $words - label cell
      set connections [lrange $words 3 end]
      set chosen ""
      if { [regexp {^spare=(.+)$} [lindex $connections 0] -> chosen] } {
        set connections [lrange $connections 1 end]
      }
      if { $label eq "" || $cell eq "" || [dict exists $labels $label] } {
        refuse $number "a gate needs a new label and a cell"
      }
      set master [$db findMaster $cell]
      if { $master eq "NULL" } {
        refuse $number "no cell $cell in the kit"
      }
      set pins {}
      set points {}
      set groups {}
      set drives 0
      foreach connection $connections {
        if { ![regexp {^([^=]+)=(.+)$} $connection -> pin reference] } {
          refuse $number "$connection is not PIN=REFERENCE"
        }
        set mterm [$master findMTerm $pin]
        if { $mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND} } {
          refuse $number "$cell has no signal pin $pin"
        }
        if { [$mterm getIoType] eq "OUTPUT" } {
          incr drives
        }
        set clock_pin [get_property [lindex [get_lib_pins */$cell/$pin] 0] is_register_clock]
        if { $clock_pin != [string match clock:* $reference] } {
          set wording [expr { $clock_pin ? "is a clock pin and needs" : "is no clock pin and takes no" }]
          refuse $number "$cell pin $pin $wording clock:"
        }
        dict set pins $pin $reference
        set near [pins_near $number $reference]
        lappend points {*}$near
        if { [llength $near] } {
          lappend groups $near
        }
      }
      if { $drives == 0 } {
        refuse $number "gate $label drives nothing"
      }
      if { [llength $points] == 0 } {
        refuse $number "gate $label is wired to nothing that has a place yet"
      }
      set target [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
        [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]

      set best ""
      set candidates [expr { [dict exists $spares $cell] ? [dict get $spares $cell] : {} }]
      foreach spare $candidates {
        if { $chosen ne "" && [$spare getName] ne $chosen } continue
        set reach [distance [place_of $spare] $target]
        if { $best eq "" || $reach < [lindex $best 1] } {
          set best [list $spare $reach]
        }
      }
      if { $best eq "" && $chosen ne "" } {
        refuse $number "$chosen is no free spare $cell"
      }
      if { $best eq "" } {
        refuse $number "the layout has no free spare $cell"
      }
      # The reach is the distance to the nearest pin of the farthest connection, since a long net can be
      # joined anywhere along it.
      lassign $best spare
      set reach 0
      foreach group $groups {
        set nearest [tcl::mathfunc::min {*}[lmap point $group { distance [place_of $spare] $point }]]
        set reach [expr { max($reach, $nearest) }]
      }
      if { $reach > $reach_limit } {
        refuse $number \
          "the nearest free spare $cell ([$spare getName]) is [microns $reach] um from the pins of $label"
      }
      dict set spares $cell [lsearch -all -inline -not -exact $candidates $spare]
      dict set labels $label $spare
      lassign [place_of $spare] x y
      say "gate $label ($cell) -> spare [$spare getName] at ([microns $x], [microns $y]),\
        [microns $reach] um from the nearest pin of its farthest connection"

      dict for {pin reference} $pins {
        set iterm [$spare findITerm $pin]
        set net [resolve $number $reference $spare]
        if { [$iterm isOutputSignal] && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]]) } {
          refuse $number "[$net getName] has a driver already, so $label/$pin cannot drive it"
        }
        rewire $iterm $net
      }
      foreach iterm [$spare getITerms] {
        if { [$iterm isInputSignal] && ![dict exists $pins [[$iterm getMTerm] getName]] } {
          say "  [[$iterm getMTerm] getName] stays on its tie"
        }
      }
      incr mapped
    }
    move {
      # move INSTANCE/PIN REFERENCE
      lassign $words - pin reference
      if { [llength $words] != 3 } {
        refuse $number "move takes a pin and a reference"
      }
      set iterm [find_iterm $number $pin]
      if { ![$iterm isInputSignal] } {
        refuse $number "$pin is not an input, and only loads are moved"
      }
      set old [$iterm getNet]
      set net [resolve $number $reference [$iterm getInst]]
      rewire $iterm $net
      say "move $pin from [expr { $old eq "NULL" ? "no net" : [$old getName] }] to [$net getName]"
      incr moved
    }
    tie {
      # tie INSTANCE moves the tie's net to its twin, tie INSTANCE/PIN moves one load
      if { [llength $words] != 2 } {
        refuse $number "tie takes a tie cell or a pin on a tie's net"
      }
      set name [lindex $words 1]
      if { [string first / $name] >= 0 } {
        set load [find_iterm $number $name]
        set net [$load getNet]
        if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![is_tie [[$net getFirstOutput] getInst]] } {
          refuse $number "$name is not driven by a tie cell"
        }
        set tie [[$net getFirstOutput] getInst]
      } else {
        set load ""
        set tie [find_inst $number $name]
        if { ![is_tie $tie] } {
          refuse $number "$name is not a tie cell"
        }
      }
      set output [output_of $tie]
      set net [$output getNet]
      if { $net eq "NULL" } {
        refuse $number "[$tie getName] drives nothing"
      }
      set other [expr { [[$tie getMaster] getName] eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set best ""
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] ne $other } continue
        set twin_output [output_of $inst]
        if { [$twin_output getNet] ne "NULL" && [pin_count [$twin_output getNet]] > 1 } continue
        set reach [distance [place_of $inst] [place_of $tie]]
        if { $best eq "" || $reach < [lindex $best 2] } {
          set best [list $inst $twin_output $reach]
        }
      }
      if { $best eq "" || [lindex $best 2] > $tie_reach } {
        refuse $number "[$tie getName] has no unconnected $other beside it"
      }
      lassign $best twin twin_output reach
      if { $load eq "" || [pin_count $net] == 2 } {
        # The whole net moves, so its name and loads stay and only its route changes.
        loosen $tie
        loosen $twin
        loosen $net
        $output disconnect
        if { [$twin_output getNet] ne "NULL" } {
          $twin_output disconnect
        }
        $twin_output connect $net
        note_net $net
        note_pin $twin_output
        say "tie [$tie getName] -> [$twin getName] ($other), [microns $reach] um away,\
          net [$net getName], loads [expr { [pin_count $net] - 1 }]"
      } else {
        set twin_net [$twin_output getNet]
        if { $twin_net eq "NULL" } {
          loosen $twin
          set twin_net [odb::dbNet_create $block "[$twin getName]_net"]
          $twin_output connect $twin_net
          note_pin $twin_output
        }
        rewire $load $twin_net
        say "tie $name from [$tie getName] to [$twin getName] ($other), [microns $reach] um away"
      }
      incr swapped
    }
    default {
      refuse $number "[lindex $words 0] is none of gate, move or tie"
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# Every changed net must end with exactly one driver, a tie's net may be left without loads, and a net
# that a new gate drives must have loads.
dict for {name net} $changed {
  set drivers [llength [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set iterm } else continue }]]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    }
  }
  set loads [expr { [pin_count $net] - $drivers }]
  if { $drivers != 1 } {
    utl::error FLW 863 "Net $name ends with $drivers drivers."
  }
  if { $loads == 0 && ![is_tie [[$net getFirstOutput] getInst]] } {
    utl::error FLW 864 "Net $name ends with no load."
  }
  if { $loads > $leaf_limit } {
    utl::error FLW 865 "Net $name ends with $loads loads, over the kit's fanout limit of $leaf_limit."
  }
}
say "Gates mapped to spares $mapped, pins moved $moved, tie swaps $swapped."

# A trial of the mapping ends here, with the edited netlist and no new wires.
if { [env_var_equals HIC_ECO_MAP_ONLY 1] } {
  write_verilog $::env(RESULTS_DIR)/6_eco_mapped.v
  close $report
  exit
}

# reroute
# Only the changed nets lose their wires. No cell is placed, moved or removed, so fill stays and no antenna
# diode can be added: the change is in metal and vias alone.
foreach {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  say "rerouted net $name, [expr { [pin_count $net] }] pins"
}
say "Nets rerouted: [dict size $changed]"

# route session
# The nets are routed in an OpenROAD session of its own (flow/metal_eco_route.tcl), which holds every other
# wire as fixed. Its wiring of the routed nets, and of any neighbour that it had to move off a connected pin,
# is then copied into this database.
set route_dir [file join $::env(OBJECTS_DIR) eco_route]
file mkdir $route_dir

proc write_words { path words } {
  set output [open $path w]
  puts $output [join $words \n]
  close $output
}

# The routing of the named nets in a DEF written by OpenROAD, as the words after ROUTED.
proc def_routes { path names } {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set routes {}
  set input [open $path r]
  set inside 0
  set name ""
  while { [gets $input line] >= 0 } {
    if { !$inside } {
      set inside [string match "NETS *" $line]
      continue
    }
    if { [string match "END NETS*" $line] } break
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "-" } {
      set name [expr { [dict exists $wanted [lindex $words 1]] ? [lindex $words 1] : "" }]
      set routing 0
      set words [lrange $words 2 end]
    }
    if { $name eq "" } continue
    foreach word $words {
      if { $word eq "+" } {
        set routing 0
      } elseif { $word eq "ROUTED" } {
        set routing 1
        dict lappend routes $name
      } elseif { $routing && $word ne ";" } {
        dict lappend routes $name $word
      }
    }
  }
  close $input
  return $routes
}

proc encode_route { net words } {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength $words] == 0 } {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set words [linsert $words 0 NEW]
  set count [llength $words]
  set x ""
  set y ""
  while { $index < $count } {
    set word [lindex $words $index]
    if { $word eq "NEW" } {
      set layer [$::tech findLayer [lindex $words [incr index]]]
      if { $layer eq "NULL" } {
        utl::error FLW 867 "Net [$net getName]: the routed layer [lindex $words $index] is not in the kit."
      }
      $encoder newPath $layer ROUTED
      incr index
    } elseif { $word eq "(" } {
      set point [lrange $words $index+1 [expr { [lsearch -start $index $words ")"] - 1 }]]
      incr index [expr { [llength $point] + 2 }]
      lassign $point next_x next_y extension
      if { $next_x ne "*" } {
        set x $next_x
      }
      if { $next_y ne "*" } {
        set y $next_y
      }
      if { $extension eq "" } {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension 0
      }
    } elseif { $word eq "RECT" } {
      lassign [lrange $words $index+2 $index+5] left bottom right top
      $encoder addRect $left $bottom $right $top
      incr index 7
    } else {
      set via [$::tech findVia $word]
      if { $via ne "NULL" } {
        $encoder addTechVia $via
      } elseif { [set via [$::block findVia $word]] ne "NULL" } {
        $encoder addVia $via
      } else {
        utl::error FLW 868 "Net [$net getName]: [join [lrange $words $index $index+3]] is not routing that\
          this stage can copy."
      }
      incr index
    }
  }
  $encoder end
}

# Route the named nets, whose wires are already gone, and copy the result in. Neighbours that the session
# moved are counted into the changed nets.
set tech [ord::get_db_tech]
set route_round 0
proc route_nets { names pins } {
  set stem [file join $::route_dir round_[incr ::route_round]]
  write_def $stem.def
  write_words $stem.nets $names
  write_words $stem.pins $pins
  set ::env(HIC_ECO_ROUTE_DEF) $stem.def
  set ::env(HIC_ECO_ROUTE_NETS) $stem.nets
  set ::env(HIC_ECO_ROUTE_PINS) $stem.pins
  set ::env(HIC_ECO_ROUTE_RESULT) $stem.routed.def
  set ::env(HIC_ECO_ROUTE_SUMMARY) $stem.summary
  set ::env(HIC_ECO_ROUTE_DRC) $::env(REPORTS_DIR)/6_eco_drc.rpt
  set ::env(HIC_ECO_ROUTE_CONGESTION) $::env(REPORTS_DIR)/congestion_eco.rpt
  set log $::env(LOG_DIR)/6_eco_route_$::route_round.log
  set start [clock seconds]
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                  [file join $::flow_dir metal_eco_route.tcl] >& $log } message] } {
    utl::error FLW 869 "The route session stopped, see $log: [lindex [split $message \n] 0]"
  }
  set seconds [expr { [clock seconds] - $start }]

  set summary {}
  set input [open $stem.summary r]
  while { [gets $input line] >= 0 } {
    dict set summary [lindex $line 0] [lrange $line 1 end]
  }
  close $input
  foreach key {violations held freed} {
    if { ![dict exists $summary $key] } {
      utl::error FLW 873 "$stem.summary gives no $key."
    }
  }

  set freed [dict get $summary freed]
  set before [def_routes $stem.def $freed]
  set after [def_routes $stem.routed.def [concat $names $freed]]
  set copied {}
  foreach name $names {
    lappend copied $name
  }
  foreach name $freed {
    if { [dict get $before $name] ne [dict get $after $name] } {
      set net [$::block findNet $name]
      if { [$net getNonDefaultRule] ne "NULL" || "TAPER" in [dict get $before $name] } {
        utl::error FLW 874 "The route session moved $name, whose wires follow a non-default rule."
      }
      lappend copied $name
      note_net $net
      say "neighbour net $name moved off a connected pin, [pin_count $net] pins"
    }
  }
  foreach name $copied {
    set net [$::block findNet $name]
    if { ![dict exists $after $name] && [pin_count $net] > 1 } {
      utl::error FLW 875 "The route session left $name unrouted."
    }
    encode_route $net [expr { [dict exists $after $name] ? [dict get $after $name] : {} }]
  }

  # The copy must read back exactly as the session wrote it.
  write_def $stem.copied.def
  set copies [def_routes $stem.copied.def $copied]
  foreach name $copied {
    if { [dict exists $after $name] && [dict get $copies $name] ne [dict get $after $name] } {
      utl::error FLW 876 "The routing of $name differs from the route session's after the copy."
    }
  }
  say "Route session $::route_round: [dict get $summary held] nets held, [llength $freed] left free beside\
    the connected pins, [llength $copied] nets copied back, [lindex [dict get $summary violations] 0]\
    routing violations, $seconds s"
  return [lindex [dict get $summary violations] 0]
}

set violations [route_nets [dict keys $changed] $connected]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
say "Routing violations $violations, antenna violations $antennas"

# A rerouted long net can break the antenna rule, and a metal-only change cannot add a diode. A net over the
# rule loses its wires and is routed again among the new ones, up to twice.
proc antenna_nets { report } {
  set nets {}
  set input [open $report r]
  while { [gets $input line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      set net $name
    } elseif { [string match *VIOLATED* $line] && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  close $input
  return $nets
}

for { set round 1 } { $antennas > 0 && $violations == 0 && $round <= 2 } { incr round } {
  set nets [antenna_nets $::env(REPORTS_DIR)/6_eco_antennas.log]
  file rename -force $::env(REPORTS_DIR)/6_eco_antennas.log $::env(REPORTS_DIR)/6_eco_antennas_$round.log
  foreach name $nets {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    note_net $net
  }
  set violations [route_nets $nets {}]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
  say "Antenna round $round: [join $nets {, }] routed again, routing violations $violations,\
    antenna violations $antennas"
}
say "Nets changed: [dict size $changed]"
if { $violations > 0 || $antennas > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_eco_failed.odb
  utl::error FLW 862 "The rerouted layout is not clean, see 6_eco_failed.odb"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(HIC_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# timing after extraction
source [file join [file dirname [info script]] extract.tcl]
extract_corners $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco
report_slack "After, on the ECO's own extraction"

foreach {name net} $changed {
  set slacks [net_slacks $net]
  if { [dict exists $slacks_before $name] } {
    say "  $name: setup and hold slack [dict get $slacks_before $name] ns before, $slacks ns after"
  } else {
    say "  $name: setup and hold slack $slacks ns"
  }
}

if { $clock_changed } {
  say "A clock net has new sinks: run make eco-check-clock-tree on the sign-off parasitics of this layout."
}
close $report
