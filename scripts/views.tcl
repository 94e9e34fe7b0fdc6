# Abstract LEF and LVS netlist of the routed block
set work $::env(HIC_VIEWS_WORK)
file mkdir $work
read_db $::env(HIC_VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# obstruction layers
# The block routes and straps up to TopMetal1, and TopMetal2 belongs to the chip grid.
set top_layer TopMetal1
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level } {
    lappend obstruction_layers [$layer getName]
  }
}

# antenna areas of the cell pins
# OpenROAD gives no antenna figures for a block's pins, so the chip would see no gate behind an input and no
# diffusion behind an output. We sum the cell LEFs' figures over each port's net.
proc dict_value { table key } {
  if { [dict exists $table $key] } {
    return [dict get $table $key]
  }
  return 0.0
}

set cell_lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set gate_area {}
set diffusion_area {}
foreach lef $cell_lefs {
  set stream [open $lef]
  set macro ""
  set pin ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
      set pin ""
    } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    } elseif { $pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    } elseif { $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] } {
      dict set gate_area $macro/$pin [expr { [dict_value $gate_area $macro/$pin] + $area }]
    } elseif { $pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area] } {
      dict set diffusion_area $macro/$pin [expr { [dict_value $diffusion_area $macro/$pin] + $area }]
    }
  }
  close $stream
}

set port_antenna {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set gate [expr { $gate + [dict_value $gate_area $key] }]
    set diffusion [expr { $diffusion + [dict_value $diffusion_area $key] }]
  }
  dict set port_antenna [$bterm getName] [list $gate $diffusion]
}

# abstract
set raw [file join $work hic_abstract.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set lines [split [string trimright [read $source] \n] \n]
close $source

set site [[lindex [$block getRows] 0] getSite]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set output {}
set pin ""
set in_obstruction 0
set macro_lines 0
set antenna_pins 0
foreach line $lines {
  if { [regexp {^\s*(FOREIGN|CLASS|SIZE)\M} $line] } {
    # written again below in the order that LEF gives them
    incr macro_lines
    continue
  }
  if { [regexp {^MACRO\s+(\S+)} $line -> macro] } {
    lappend output $line
    lappend output "  CLASS BLOCK ;"
    lappend output "  FOREIGN $macro 0 0 ;"
    lappend output "  ORIGIN 0 0 ;"
    lappend output "  SIZE $width BY $height ;"
    lappend output "  SYMMETRY X Y ;"
    lappend output "  SITE [$site getName] ;"
    continue
  }
  if { [regexp {^\s*OBS\s*$} $line] } {
    # every metal layer is obstructed over the whole outline, used or not
    set in_obstruction 1
    lappend output "  OBS"
    foreach layer $obstruction_layers {
      lappend output "    LAYER $layer ;"
      lappend output "      RECT 0 0 $width $height ;"
    }
    lappend output "  END"
    continue
  }
  if { $in_obstruction } {
    if { [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    }
    continue
  }
  lappend output $line
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    continue
  }
  if { [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $port_antenna $pin] } {
    lassign [dict get $port_antenna $pin] gate diffusion
    if { $diffusion > 0.0 } {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if { $gate > 0.0 } {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    incr antenna_pins
  }
}
if { $macro_lines != 3 || $antenna_pins != [dict size $port_antenna] } {
  error "$raw has not the form expected: $macro_lines of 3 macro lines, antenna figures on $antenna_pins of\
    [dict size $port_antenna] signal pins"
}
set lef [open $::env(HIC_VIEWS_LEF) w]
puts $lef [join $output \n]
close $lef
puts "Wrote $::env(HIC_VIEWS_LEF): [llength $obstruction_layers] obstructed layers, $antenna_pins signal pins"

# LVS netlist
# Filler cells hold no device and are left out. Antenna diodes, tie cells and the SRAMs stay, with their
# supply pins.
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(HIC_VIEWS_LVS_NETLIST)
puts "Wrote $::env(HIC_VIEWS_LVS_NETLIST)"
