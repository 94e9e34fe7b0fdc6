# Hand-off views against the routed database: files, abstract LEF, Liberty headers and the chip's SDCs
set views $::env(HIC_VIEWS_DIR)
set corners $::env(HIC_VIEWS_CORNER_NAMES)
source [file join [file dirname [info script]] check_report.tcl]
say "Hand-off views in $views against $::env(HIC_VIEWS_ODB)"

read_db $::env(HIC_VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# files
set copies [list hic.gds $::env(HIC_VIEWS_GDS_SOURCE) hic.v $::env(HIC_VIEWS_NETLIST_SOURCE)]
foreach corner $corners {
  lappend copies spef/hic_$corner.spef [file join $::env(HIC_VIEWS_PARASITICS) $corner.spef]
}
set expected [concat [dict keys $copies] hic.lef hic_lvs.v sdc/hic_func.sdc sdc/hic_shift.sdc \
  [lmap corner $corners { string cat lib/hic_$corner.lib }]]
set missing 0
foreach name $expected {
  if { ![file exists [file join $views $name]] || [file size [file join $views $name]] == 0 } {
    fail "view $name is missing or empty"
    incr missing
  }
}
dict for {name source} $copies {
  if { [file exists [file join $views $name]] && [catch { exec cmp -s [file join $views $name] $source }] } {
    fail "view $name differs from $source"
  }
}
say "[expr { [llength $expected] - $missing }] of [llength $expected] view files present"
if { $missing } {
  error "views missing, so the check can't run"
}

# abstract LEF
# Every line must be one of the statements that the abstract is written with, so that nothing in it goes
# unread.
proc parse_lef { file } {
  set lef [dict create units 0 pins {} obstructions {} macro {}]
  set stream [open $file]
  set number 0
  set scope {}
  while { [gets $stream raw] >= 0 } {
    incr number
    set line [regsub -all {\s+} [string trim $raw] " "]
    set context [lindex $scope end]
    if { $line eq "" } {
      continue
    } elseif { $context eq "" && [regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line] } {
    } elseif { $context eq "" && $line eq "UNITS" } {
      lappend scope units
    } elseif { $context eq "units" && [regexp {^DATABASE MICRONS (\d+) ;$} $line -> units] } {
      dict set lef units $units
    } elseif { $context eq "units" && $line eq "END UNITS" } {
      set scope [lrange $scope 0 end-1]
    } elseif { $context eq "" && [regexp {^MACRO (\S+)$} $line -> name] } {
      dict set lef macro name $name
      lappend scope macro
    } elseif { $context eq "macro" && [regexp {^(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE) (.*) ;$} $line -> key value] } {
      dict set lef macro $key $value
    } elseif { $context eq "macro" && [regexp {^PIN (\S+)$} $line -> pin] } {
      dict set lef pins $pin [dict create rects {}]
      lappend scope pin
    } elseif { $context eq "pin" && [regexp {^(DIRECTION|USE|SHAPE|ANTENNAMODEL) (\S+) ;$} $line -> key value] } {
      dict set lef pins $pin $key $value
    } elseif { $context eq "pin" && [regexp {^(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.eE+-]+) ;$} $line -> key value] } {
      dict set lef pins $pin $key $value
    } elseif { $context eq "pin" && $line eq "PORT" } {
      lappend scope port
    } elseif { $context in {port obstruction} && [regexp {^LAYER (\S+) ;$} $line -> layer] } {
    } elseif { $context in {port obstruction} && [regexp {^RECT ([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+) ;$} \
        $line -> x1 y1 x2 y2] } {
      if { ![info exists layer] } {
        error "$file:$number: RECT before any LAYER"
      }
      set units [dict get $lef units]
      set rect [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $units) } }]]
      if { $context eq "port" } {
        dict set lef pins $pin rects [concat [dict get $lef pins $pin rects] [list $rect]]
      } else {
        set obstructions [dict get $lef obstructions]
        dict lappend obstructions $layer [lrange $rect 1 end]
        dict set lef obstructions $obstructions
      }
    } elseif { $context in {port obstruction} && $line eq "END" } {
      set scope [lrange $scope 0 end-1]
      unset -nocomplain layer
    } elseif { $context eq "pin" && $line eq "END $pin" } {
      set scope [lrange $scope 0 end-1]
    } elseif { $context eq "macro" && $line eq "OBS" } {
      lappend scope obstruction
    } elseif { $context eq "macro" && $line eq "END [dict get $lef macro name]" } {
      set scope [lrange $scope 0 end-1]
    } elseif { $context eq "" && $line eq "END LIBRARY" } {
      lappend scope done
    } else {
      error "$file:$number: unparsed line '$line'"
    }
  }
  close $stream
  if { $scope ne "done" } {
    error "$file ends inside [lindex $scope end]"
  }
  return $lef
}

if { [catch { parse_lef [file join $views hic.lef] } lef] } {
  fail "LEF can't be read: $lef"
  say "check_views layout: FAIL, LEF unread"
  exit 1
}
set macro [dict get $lef macro]
if { [dict get $lef units] != $dbu } {
  fail "LEF units [dict get $lef units] a micron, database $dbu"
}
if { [dict get $macro name] ne [$block getName] } {
  fail "LEF macro [dict get $macro name], block [$block getName]"
}
foreach {key value} { CLASS BLOCK ORIGIN {0 0} } {
  if { ![dict exists $macro $key] || [dict get $macro $key] ne $value } {
    fail "LEF $key is not $value"
  }
}
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
if { ![dict exists $macro SIZE] || ![regexp {^(\S+) BY (\S+)$} [dict get $macro SIZE] -> lef_width lef_height]
     || round($lef_width * $dbu) != [$die dx] || round($lef_height * $dbu) != [$die dy] } {
  fail "LEF size [expr { [dict exists $macro SIZE] ? [dict get $macro SIZE] : {missing} }], die $width by $height"
}
set site [[lindex [$block getRows] 0] getSite]
if { ![dict exists $macro SITE] || [dict get $macro SITE] ne [$site getName] } {
  fail "LEF site is not the rows' site [$site getName]"
} elseif { [$die dx] % [$site getWidth] || [$die dy] % [$site getHeight] } {
  fail "outline is not a whole number of [$site getName] sites"
}
say "LEF macro [dict get $macro name], size $width by $height um, site [$site getName]"

# pins
# Every signal pin lies on the edge that the specification gives its port.
set edges {
  west {^(sample_|symbol_start$)}
  east {^bin_}
  north {^apb_}
  south {^(clk|rst_n|pclk|presetn|scan_en|test_mode)$|^scan_(in|out)}
}
set lef_pins [dict get $lef pins]
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![dict exists $lef_pins $name] } {
    fail "port $name has no LEF pin"
    continue
  }
  set pin [dict get $lef_pins $name]
  dict unset lef_pins $name
  incr checked
  set direction [$bterm getIoType]
  set use [$bterm getSigType]
  foreach {key value} [list DIRECTION $direction USE $use] {
    if { ![dict exists $pin $key] || [dict get $pin $key] ne $value } {
      fail "LEF pin $name has no $key $value"
    }
  }
  set database {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend database [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [dict get $pin rects]
  if { [lsort -unique $shapes] ne [lsort -unique $database] } {
    set moved {}
    foreach shape $shapes {
      if { $shape ni $database } {
        lappend moved $shape
      }
    }
    set first [lindex $moved 0]
    fail [format "LEF pin %s shapes differ from the database: %d in the LEF, %d in the database, %d not in the\
      database, such as %s (%s) um" $name [llength $shapes] [llength $database] [llength $moved] [lindex $first 0] \
      [join [lmap value [lrange $first 1 end] { format %.3f [expr { double($value) / $dbu }] }] { }]]
  }
  if { $use eq "SIGNAL" } {
    set side ""
    dict for {edge pattern} $edges {
      if { [regexp $pattern $name] } {
        set side $edge
      }
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set on_edge 0
      switch $side {
        west { set on_edge [expr { $x1 == [$die xMin] }] }
        east { set on_edge [expr { $x2 == [$die xMax] }] }
        south { set on_edge [expr { $y1 == [$die yMin] }] }
        north { set on_edge [expr { $y2 == [$die yMax] }] }
      }
      if { !$on_edge } {
        fail "LEF pin $name on $layer is not on the [expr { $side eq "" ? "specified" : $side }] edge"
      }
    }

    # antenna figures
    set gates 0
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr gates
      }
    }
    if { $direction eq "INPUT" && $gates && ![dict exists $pin ANTENNAGATEAREA] } {
      fail "LEF input $name reaches $gates gates and has no ANTENNAGATEAREA"
    }
    if { $direction eq "OUTPUT" && ![dict exists $pin ANTENNADIFFAREA] } {
      fail "LEF output $name has no ANTENNADIFFAREA"
    }
    foreach key { ANTENNAGATEAREA ANTENNADIFFAREA } {
      if { [dict exists $pin $key] && [dict get $pin $key] <= 0.0 } {
        fail "LEF pin $name has $key [dict get $pin $key]"
      }
    }
  } else {
    foreach shape $shapes {
      if { [lindex $shape 0] ne "TopMetal1" } {
        fail "LEF supply pin $name has a shape on [lindex $shape 0]"
      }
    }
  }
}
dict for {name pin} $lef_pins {
  fail "LEF pin $name is no port of the block"
}
say "$checked LEF pins compared with the database ports"

# obstructions
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set obstructions [dict get $lef obstructions]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level } {
    continue
  }
  set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if { ![dict exists $obstructions [$layer getName]] || $whole ni [dict get $obstructions [$layer getName]] } {
    fail "LEF obstruction on [$layer getName] does not cover the outline"
  }
}
say "LEF obstructions on [join [dict keys $obstructions] {, }]"

# Liberty headers
# OpenSTA must read each timing view, and its ports, supplies and area must be the block's.
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
foreach corner $corners {
  set library [file join $views lib/hic_$corner.lib]
  if { [catch { read_liberty $library } message] } {
    fail "Liberty $library can't be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet hic_$corner/[$block getName]]
  if { [llength $cell] != 1 } {
    fail "Liberty hic_$corner has no cell [$block getName]"
    continue
  }
  set area [get_property $cell area]
  if { abs($area - $width * $height) > 1.0 } {
    fail [format "Liberty hic_%s area %.1f um2, outline %.1f um2" $corner $area [expr { $width * $height }]]
  }
  set seen {}
  foreach lib_pin [get_lib_pins -quiet hic_$corner/[$block getName]/*] {
    set name [get_property $lib_pin name]
    set direction [get_property $lib_pin direction]
    if { ![dict exists $ports $name] } {
      if { [llength [dict keys $ports [string cat $name {\[*}]]] == 0 } {
        fail "Liberty hic_$corner pin $name is no port of the block"
      }
      continue
    }
    dict set seen $name 1
    if { $direction ne [dict get $ports $name] } {
      fail "Liberty hic_$corner pin $name is $direction, the port [dict get $ports $name]"
    }
  }
  dict for {name direction} $ports {
    if { ![dict exists $seen $name] && $direction ne "inout" } {
      fail "Liberty hic_$corner has no pin $name"
    }
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} && ![regexp "pg_pin\\(\"[$bterm getName]\"\\)" $text] } {
      fail "Liberty hic_$corner has no pg_pin [$bterm getName]"
    }
  }
  say [format "Liberty hic_%s read, cell area %.1f um2, %d ports" $corner $area [dict size $seen]]
}

# chip SDCs
# Each must read on the block's own ports without the sign-off helper, at every corner it names.
foreach liberty $::env(TYP_LIB_FILES) {
  read_liberty $liberty
}
foreach mode { func shift } {
  set sdc [file join $views sdc/hic_$mode.sdc]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if { [regexp {at_mean_arrival|mean_clock_arrival|source\s+\S*sdc\.tcl|-reference_pin} $text] } {
    fail "chip SDC $sdc still needs the block's registers"
  }
  foreach corner [lmap name $corners { lindex [split $name _] 0 }] {
    set hic_corner $corner
    if { [catch { read_sdc $sdc } message] } {
      fail "chip SDC $sdc can't be read at the $corner corner: $message"
    }
  }
  say "chip SDC $sdc read at [llength $corners] corners"
}

# LVS netlist
set fill_cells $::env(FILL_CELLS)
set instances 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $fill_cells } {
    incr instances
  }
}
set stream [open [file join $views hic_lvs.v]]
set written 0
set supplied 0
set statement ""
while { [gets $stream line] >= 0 } {
  if { $statement eq "" && [regexp {^ (\S+) (\\\S+ |\S+) \(} $line] } {
    set statement $line
    incr written
  } elseif { $statement ne "" } {
    append statement $line
  }
  if { $statement ne "" && [regexp {\);\s*$} $line] } {
    if { [regexp {\.\\?V(DD|SS)\S* ?\(V(DD|SS)\)} $statement] } {
      incr supplied
    }
    set statement ""
  }
}
close $stream
if { $written != $instances } {
  fail "LVS netlist holds $written instances, the database $instances without filler"
}
if { $supplied != $written } {
  fail "LVS netlist gives supplies to $supplied of $written instances"
}
say "LVS netlist holds $written instances"

# summary
say ""
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
say "check_views layout: $verdict, [llength $failures] failures"
close $report
exit [expr { [llength $failures] > 0 }]
