# Clock insertion delay, skew and clock-path slew of the routed block, one corner and one mode a session
set corner $::env(HIC_CLOCK_CORNER)
set mode $::env(HIC_CLOCK_MODE)
set insertion_limit 2.7
set skew_limit 0.6

set report [open $::env(HIC_CLOCK_REPORT) w]
proc say { line } {
  puts $line
  puts $::report $line
}
say "Clock tree at the $corner corner in mode $mode"

# corner views
set liberty_variable "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($liberty_variable)] || [string trim $::env($liberty_variable)] eq "" } {
  error "$liberty_variable is not set, so the $corner corner has no Liberty"
}
foreach liberty $::env($liberty_variable) {
  read_liberty $liberty
}
read_db $::env(HIC_CHECK_ODB)
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    if { [llength [get_lib_cells -quiet $master]] == 0 } {
      error "macro $master has no Liberty at the $corner corner"
    }
    lappend macro_masters $master
  }
}
# At the clock tree stage the wires are estimated from placement, as the flow's own repair sees them.
set estimated [expr { [file tail $::env(HIC_CLOCK_SPEF)] eq "placement" }]
if { !$estimated } {
  read_spef $::env(HIC_CLOCK_SPEF)
}

# clock-path transition limits
# set_max_transition reaches OpenSTA as one call per clock and path type, so we note the clock-path ones
# on their way in. A limit set on a clock object without -clock_path or -data_path covers both.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_noted
proc ::sta::set_slew_limit_clk { clock transition path_type min_max slew } {
  if { $path_type eq "clk" && $min_max eq "max" } {
    dict set ::clock_slew_limits [list [get_name $clock] $transition] [sta::time_sta_ui $slew]
  }
  ::sta::set_slew_limit_clk_noted $clock $transition $path_type $min_max $slew
}

# mode constraints
# The SDC places its port budgets on the built tree's mean arrival, so it is read after the parasitics.
set clock_tree_built 1
read_sdc $::env(HIC_CLOCK_SDC)
set_propagated_clock [all_clocks]
if { $estimated } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# clock trees
# A tree runs from the clock port through buffers and gates to the sink pins, which are the clock pins of
# flops and SRAMs. Clock gates are cells of the tree, not sinks.
proc driven_net { pin } {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc tree_pins { clock } {
  set tree {}
  set frontier [$clock sources]
  while { [llength $frontier] } {
    set pin [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set name [get_full_name $pin]
    if { [dict exists $tree $name] } {
      continue
    }
    dict set tree $name $pin
    if { [get_property $pin is_register_clock] } {
      continue
    }
    set next {}
    if { [get_property $pin direction] eq "input" && ![$pin is_top_level_port] } {
      set next [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
    } elseif { [driven_net $pin] ne "NULL" } {
      set next [get_pins -quiet -of_objects [driven_net $pin] -filter "direction==input"]
    }
    foreach candidate $next {
      if { $clock in [get_property $candidate clocks] } {
        lappend frontier $candidate
      }
    }
  }
  return $tree
}

proc all_trees {} {
  set trees {}
  foreach clock [all_clocks] {
    dict set trees [get_name $clock] [tree_pins $clock]
  }
  return $trees
}

# A clock net without extracted parasitics would be timed with no wire at all. The tree builder's dummy
# loads drive nothing and are passed over, and so are buffers left with no load, which are counted.
set trees [all_trees]
set unloaded {}
dict for {clock tree} $trees {
  dict for {name pin} $tree {
    if { [get_property $pin direction] eq "input" && ![$pin is_top_level_port] || [driven_net $pin] eq "NULL" } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects [driven_net $pin] -filter "direction == input"]] == 0
         && ![$pin is_top_level_port] } {
      lappend unloaded $name
      continue
    }
    if { !$estimated && ![sta::parasitics_annotated $pin [sta::cmd_scene]] } {
      error "the $clock tree net driven by $name has no parasitics in $::env(HIC_CLOCK_SPEF)"
    }
  }
}

if { [llength $unloaded] } {
  say "[llength $unloaded] clock buffers drive nothing, for example [lindex $unloaded 0]"
}

if { [info exists ::env(HIC_CHECK_DAMAGE)] && $::env(HIC_CHECK_DAMAGE) ne "" } {
  source $::env(HIC_CHECK_DAMAGE)
  set trees [all_trees]
}
sta::find_timing 1

# sink arrivals
# Each sink takes the arrival of its clock's rising edge midway between its early and late paths, which is
# the nominal arrival under the mode's symmetric derates.
set source_clock {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set source_clock [get_full_name $source] [get_name $clock]
  }
}
set arrivals {}
set unclocked 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        set start [$path start_path]
        if { $start eq "NULL" || [$start edge] ne "^" } {
          continue
        }
        set source [get_full_name [$start pin]]
        if { ![dict exists $source_clock $source] } {
          continue
        }
        set clock [dict get $source_clock $source]
        set time [sta::time_sta_ui [expr { [$path arrival] - [$start arrival] }]]
        if { $side eq "min" } {
          if { ![dict exists $early $clock] || $time < [dict get $early $clock] } {
            dict set early $clock $time
          }
        } elseif { ![dict exists $late $clock] || $time > [dict get $late $clock] } {
          dict set late $clock $time
        }
      }
      $paths finish
    }
  }
  if { [dict size $late] == 0 } {
    incr unclocked
  }
  set is_macro [expr { [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters }]
  dict for {clock time} $late {
    dict lappend arrivals $clock [list [get_full_name $pin] [expr { ($time + [dict get $early $clock]) / 2 }] $is_macro]
  }
}

# insertion and skew
set failures {}
say [format "Limits over every clk sink, SRAM clock pins included: insertion %.2f ns, skew %.2f ns" \
  $insertion_limit $skew_limit]
if { $unclocked } {
  say "$unclocked register clock pins receive no clock"
}
foreach clock {clk pclk} {
  if { ![dict exists $arrivals $clock] } {
    error "no sink of $clock found"
  }
  set sinks [lsort -real -index 1 [dict get $arrivals $clock]]
  lassign [lindex $sinks 0] earliest_pin earliest
  lassign [lindex $sinks end] latest_pin latest
  set skew [expr { $latest - $earliest }]
  set sum 0.0
  set register_sum 0.0
  set register_count 0
  set macro_times {}
  foreach sink $sinks {
    lassign $sink pin time is_macro
    set sum [expr { $sum + $time }]
    if { $is_macro } {
      lappend macro_times $time
    } else {
      set register_sum [expr { $register_sum + $time }]
      incr register_count
    }
  }
  say ""
  say [format "%s: %d sinks (%d registers, %d SRAM clock pins), mean arrival %.3f ns" \
    $clock [llength $sinks] $register_count [llength $macro_times] [expr { $sum / [llength $sinks] }]]
  say [format "  insertion %.3f ns at %s" $latest $latest_pin]
  say [format "  earliest  %.3f ns at %s" $earliest $earliest_pin]
  say [format "  skew      %.3f ns" $skew]
  if { [llength $macro_times] && $register_count } {
    say [format "  SRAM clock pins %.3f to %.3f ns, register mean %.3f ns" [tcl::mathfunc::min {*}$macro_times] \
      [tcl::mathfunc::max {*}$macro_times] [expr { $register_sum / $register_count }]]
  }
  if { $clock ne "clk" } {
    continue
  }
  set clk_insertion $latest
  set clk_skew $skew
  if { $latest > $insertion_limit } {
    lappend failures [format "insertion %.3f ns over %.2f ns" $latest $insertion_limit]
  }
  if { $skew > $skew_limit } {
    lappend failures [format "skew %.3f ns over %.2f ns" $skew $skew_limit]
  }
}

# clock-path slew
say ""
if { [dict size $clock_slew_limits] == 0 } {
  say "No clock-path transition limit in the $mode SDC, so clock-path slew is not checked"
  set slew_summary "clock-path slew not limited"
} else {
  set over {}
  set worst_slew 0.0
  set worst_pin ""
  dict for {key slew_limit} $clock_slew_limits {
    lassign $key clock transition
    set transitions [expr { $transition eq "rise_fall" ? {rise fall} : [list $transition] }]
    set tree [dict get $trees $clock]
    dict for {name pin} $tree {
      set slew [tcl::mathfunc::max {*}[lmap edge $transitions { get_property $pin slew_max_$edge }]]
      if { $slew > $worst_slew } {
        set worst_slew $slew
        set worst_pin $name
      }
      if { $slew > $slew_limit } {
        lappend over [list $slew [format "  %s %.3f ns over %.3f ns" $name $slew $slew_limit]]
      }
    }
    say [format "%s clock-path transition limit %.3f ns (%s), %d tree pins" $clock $slew_limit $transition \
      [dict size $tree]]
  }
  say [format "Worst clock-path slew %.3f ns at %s, %d pins over the limit" $worst_slew $worst_pin [llength $over]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    say [lindex $entry 1]
  }
  if { [llength $over] } {
    lappend failures "[llength $over] clock tree pins over the clock-path transition limit"
  }
  set slew_summary [format "worst clock-path slew %.3f ns (%d pins over)" $worst_slew [llength $over]]
}

# summary
say ""
foreach failure $failures {
  say "FAIL $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
say [format "clock_tree %s %s: %s, insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %s" $corner $mode \
  $verdict $clk_insertion $insertion_limit $clk_skew $skew_limit $slew_summary]
close $report
exit [expr { [llength $failures] > 0 }]
