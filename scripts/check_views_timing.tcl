# Timing view of one corner against a timing run of the final netlist on the same parasitics
set corner $::env(HIC_VIEWS_CORNER)
set corner_name $::env(HIC_VIEWS_CORNER_NAME)
set views $::env(HIC_VIEWS_DIR)
set liberty_file [file join $views lib/hic_$corner_name.lib]
source [file join [file dirname [info script]] check_report.tcl]

# tolerance
# The view and this run use the same timer, Liberty and SPEF, so setup and hold agree to the view's five
# decimals. A clock-to-output is read from its table between two load points, which came within 2 ps here.
# A damaged or wrongly built arc is off by far more, for example 46 ps at an output with the SDC's load
# left in. We time the LVS netlist, because the logic netlist leaves out the antenna diodes, which slowed
# four outputs by up to 30 ps.
set tolerance 0.005
set output_load 0.010
say "Timing view $liberty_file at the $corner corner, tolerance [expr { $tolerance * 1000 }] ps"

# Liberty
# Every line must be a group, an attribute or a closing brace, so that nothing in the view goes unread.
proc parse_liberty { file } {
  set arcs {}
  set stream [open $file]
  set number 0
  set groups {}
  set pin ""
  while { [gets $stream raw] >= 0 } {
    incr number
    set line [string trim $raw]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument] } {
      set argument [string trim $argument {" }]
      lappend groups [list $group $argument]
      if { $group eq "pin" } {
        set pin $argument
      } elseif { $group eq "timing" } {
        set timing [dict create pin $pin related_pin "" timing_type "" timing_sense "" tables {}]
      } elseif { $group in {cell_rise cell_fall rise_constraint fall_constraint} } {
        set table [dict create index {} values {}]
      }
    } elseif { [regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> name value] } {
      if { [lindex $groups end 0] eq "timing" && $name in {related_pin timing_type timing_sense} } {
        dict set timing $name [string trim $value {"}]
      }
    } elseif { [regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value] } {
      if { [lindex $groups end 0] in {cell_rise cell_fall rise_constraint fall_constraint} } {
        if { $name eq "index_1" } {
          dict set table index [split [string map {" " ""} [string trim $value {"}]] ,]
        } elseif { $name eq "values" } {
          dict set table values [split [string map {" " ""} [string trim $value {"}]] ,]
        } else {
          error "$file:$number: table attribute $name is not read"
        }
      }
    } elseif { $line eq "\}" } {
      if { [llength $groups] == 0 } {
        error "$file:$number: closing brace outside any group"
      }
      set group [lindex $groups end 0]
      set groups [lrange $groups 0 end-1]
      if { $group in {cell_rise cell_fall rise_constraint fall_constraint} } {
        dict set timing tables $group $table
      } elseif { $group eq "timing" } {
        lappend arcs $timing
      } elseif { $group eq "pin" } {
        set pin ""
      }
    } else {
      error "$file:$number: unparsed line '$line'"
    }
  }
  close $stream
  if { [llength $groups] } {
    error "$file ends inside [lindex $groups end 0]"
  }
  return $arcs
}

proc table_value { table load } {
  set index [dict get $table index]
  set values [dict get $table values]
  if { [llength $index] == 0 } {
    return [lindex $values 0]
  }
  if { [llength $index] != [llength $values] || [llength $index] < 2 } {
    error "table of [llength $index] points with [llength $values] values"
  }
  set segment 0
  while { $segment < [llength $index] - 2 && $load > [lindex $index [expr { $segment + 1 }]] } {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr { $segment + 1 }]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr { $segment + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

set view {}
set clock_tree {}
if { [catch { parse_liberty $liberty_file } arcs] } {
  fail "view can't be read: $arcs"
  say "check_views $corner: FAIL, view unread"
  exit 1
}
foreach arc $arcs {
  set pin [dict get $arc pin]
  set type [dict get $arc timing_type]
  set clock [dict get $arc related_pin]
  dict for {kind table} [dict get $arc tables] {
    set edge [expr { [string match *rise* $kind] ? "rise" : "fall" }]
    switch -glob $type {
      setup_rising - hold_rising {
        dict set view [list $pin $clock [lindex [split $type _] 0] $edge] [table_value $table 0.0]
      }
      rising_edge {
        dict set view [list $pin $clock output $edge] $table
      }
      *_clock_tree_path {
        if { [dict get $arc timing_sense] eq "positive_unate" && $edge eq "rise" } {
          dict set clock_tree $pin [lindex [split $type _] 0] [table_value $table 0.0]
        }
      }
      default {
        fail "view arc $type on $pin is not checked here"
      }
    }
  }
}
say "[dict size $view] arcs and [dict size $clock_tree] clock pins read from the view"

# netlist timing
# The mode SDC is read without driver and load, as the view was written. The budgets are replaced by inputs
# launched at time zero from a clock of their own, which no crossing exception names. Every output carries
# 10 fF, the load that the integration notes assume, set ahead of the parasitics because a load set later
# is not seen by the delay calculation.
set liberty_variable "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($liberty_variable)] || [string trim $::env($liberty_variable)] eq "" } {
  error "$liberty_variable is not set, so the $corner corner has no Liberty"
}
foreach liberty $::env($liberty_variable) {
  read_liberty $liberty
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog [file join $views hic_lvs.v]
link_design hic

set source [open $::env(HIC_VIEWS_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if { ![regexp {^\s*(set_driving_cell|set_load)\M} $line] } {
    lappend kept $line
  }
}
close $source
set derived [file join [file dirname $::env(HIC_VIEWS_REPORT)] hic_func_unloaded_$corner.sdc]
set stream [open $derived w]
puts $stream [join $kept \n]
close $stream
read_sdc $derived
set_load $output_load [all_outputs]
read_spef [file join $views spef/hic_$corner_name.spef]
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock { clk pclk } {
  unset_input_delay -clock $clock [all_inputs]
}
set launch_period [tcl::mathfunc::max {*}[lmap clock [all_clocks] { get_property $clock period }]]
create_clock -name view_launch -period $launch_period

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# input setup and hold
# Each figure is what the view states: data delay less capture clock delay plus the register's margin for
# setup, and the reverse for hold, the worst over every register that the input reaches.
set timed {}
foreach port [get_ports -quiet [all_inputs]] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set_input_delay 0.0 -clock view_launch $port
  foreach edge { rise fall } {
    foreach side { max min } {
      set check [expr { $side eq "max" ? "setup" : "hold" }]
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1] {
        if { [$end target_clk] eq "NULL" } {
          continue
        }
        set clock [get_name [$end target_clk]]
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr { $side eq "max" ? $data - $latency + $margin : $latency - $data + $margin }]
        set value [sta::time_sta_ui $value]
        set key [list $name $clock $check $edge]
        if { ![dict exists $timed $key] || $value > [dict get $timed $key] } {
          dict set timed $key $value
        }
      }
    }
  }
  unset_input_delay -clock view_launch $port
}

# clock to output
foreach port [get_ports -quiet [all_outputs]] {
  set name [get_full_name $port]
  set term [[[sta::top_instance] find_pin $name] term]
  set load [sta::capacitance_sta_ui [[$term net] capacitance [sta::cmd_scene] max]]
  foreach edge { rise fall } {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 10 -endpoint_path_count 1] {
      if { [$end is_output_delay] == 0 } {
        continue
      }
      set clock [get_name [$end target_clk]]
      dict set timed [list $name $clock output $edge] [list [sta::time_sta_ui [$end data_arrival_time]] $load]
    }
  }
}

# comparison
set worst 0.0
set worst_key ""
set worst_kind {setup 0.0 hold 0.0 output 0.0}
set compared 0
dict for {key table} $view {
  if { ![dict exists $timed $key] } {
    fail "view arc [join $key { }] has no path in the netlist"
    continue
  }
  set measured [dict get $timed $key]
  dict unset timed $key
  if { [lindex $key 2] eq "output" } {
    lassign $measured measured load
    set stated [table_value $table $load]
  } else {
    set stated $table
  }
  set difference [expr { abs($stated - $measured) }]
  incr compared
  set kind [lindex $key 2]
  if { $difference > [dict get $worst_kind $kind] } {
    dict set worst_kind $kind $difference
  }
  if { $difference > $worst } {
    set worst $difference
    set worst_key $key
  }
  if { $difference > $tolerance } {
    fail [format "arc %s: view %.4f ns, netlist %.4f ns" [join $key { }] $stated $measured]
  }
}
dict for {key value} $timed {
  fail [format "netlist path %s (%.4f ns) has no arc in the view" [join $key { }] [lindex $value 0]]
}
say [format "%d arcs compared, largest difference %.2f ps (%s)" $compared [expr { $worst * 1000 }] [join $worst_key { }]]
dict for {kind difference} $worst_kind {
  say [format "  largest %s difference %.2f ps" $kind [expr { $difference * 1000 }]]
}

# clock latency
# The clock tree check reports each clock's earliest and latest sink and the register mean on the same SPEF,
# from the mode SDC without driver and load. The view's clock tree paths are the earliest and latest sink,
# and the chip's SDCs state the register mean as the block's clock latency.
set stream [open $::env(HIC_VIEWS_CLOCK_REPORT)]
set tree_lines [split [read $stream] \n]
close $stream
if { ![string match "clock_tree $corner func: *" [lindex $tree_lines end-1]] } {
  error "$::env(HIC_VIEWS_CLOCK_REPORT) has no verdict line, so the clock tree check did not finish"
}
set tree {}
foreach line $tree_lines {
  if { [regexp {^(\w+): \d+ sinks .*mean arrival ([0-9.]+) ns$} $line -> clock mean] } {
    dict set tree $clock mean $mean
  } elseif { [regexp {^  insertion ([0-9.]+) ns at } $line -> value] } {
    dict set tree $clock max $value
  } elseif { [regexp {^  earliest  ([0-9.]+) ns at } $line -> value] } {
    dict set tree $clock min $value
  } elseif { [regexp {register mean ([0-9.]+) ns$} $line -> value] } {
    dict set tree $clock mean $value
  }
}

# The clock tree check prints three decimals.
set tree_tolerance [expr { $tolerance + 0.0005 }]
set latencies {}
foreach mode { func shift } {
  set stream [open [file join $views sdc/hic_$mode.sdc]]
  set text [read $stream]
  close $stream
  if { ![regexp "\n  $corner \\{(\[^\}\]*)\\}" $text -> arrivals] } {
    fail "chip SDC hic_$mode.sdc states no clock latency at the $corner corner"
    continue
  }
  dict set latencies $mode $arrivals
}
foreach clock { clk pclk } {
  if { ![dict exists $tree $clock max] || ![dict exists $tree $clock min] || ![dict exists $tree $clock mean] } {
    error "$::env(HIC_VIEWS_CLOCK_REPORT) gives no earliest, latest and mean sink of $clock"
  }
  foreach side { min max } {
    if { ![dict exists $clock_tree $clock $side] } {
      fail "view has no ${side}_clock_tree_path on $clock"
      continue
    }
    set stated [dict get $clock_tree $clock $side]
    set measured [dict get $tree $clock $side]
    if { abs($stated - $measured) > $tree_tolerance } {
      fail [format "%s %s_clock_tree_path %.4f ns, clock tree check %.3f ns" $clock $side $stated $measured]
    }
  }
  dict for {mode arrivals} $latencies {
    if { ![dict exists $arrivals $clock] } {
      fail "chip SDC hic_$mode.sdc states no latency of $clock at the $corner corner"
    } elseif { abs([dict get $arrivals $clock] - [dict get $tree $clock mean]) > $tree_tolerance } {
      fail [format "chip SDC hic_%s.sdc latency of %s %.4f ns, register mean %.3f ns" $mode $clock \
        [dict get $arrivals $clock] [dict get $tree $clock mean]]
    }
  }
  say [format "%s: view clock tree %.3f to %.3f ns, clock tree check %.3f to %.3f ns, register mean %.3f ns" $clock \
    [expr { [dict exists $clock_tree $clock min] ? [dict get $clock_tree $clock min] : 0 }] \
    [expr { [dict exists $clock_tree $clock max] ? [dict get $clock_tree $clock max] : 0 }] \
    [dict get $tree $clock min] [dict get $tree $clock max] [dict get $tree $clock mean]]
}

# summary
say ""
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
say [format "check_views %s: %s, %d arcs, largest difference %.2f ps, %d failures" $corner $verdict $compared \
  [expr { $worst * 1000 }] [llength $failures]]
close $report
exit [expr { [llength $failures] > 0 }]
