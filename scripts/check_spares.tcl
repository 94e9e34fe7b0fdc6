# Spare cells and REVISION ties of a layout against the spare plan
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

foreach variable {HIC_CHECK_ODB HIC_SPARES_PLAN HIC_SPARES_DISTANCE} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "check_spares: FAIL, $variable is not set"
    exit 1
  }
}
foreach file [list $::env(HIC_CHECK_ODB) $::env(HIC_SPARES_PLAN)] {
  if { ![file readable $file] } {
    puts "check_spares: FAIL, cannot read $file"
    exit 1
  }
}
read_db $::env(HIC_CHECK_ODB)
if { [info exists ::env(HIC_CHECK_DAMAGE)] && $::env(HIC_CHECK_DAMAGE) ne "" } {
  source $::env(HIC_CHECK_DAMAGE)
}
set block [ord::get_db_block]
set distance_limit $::env(HIC_SPARES_DISTANCE)
# After a metal ECO, spares that it used are listed rather than refused.
set used_ok [expr { [info exists ::env(HIC_SPARES_USED_OK)] && $::env(HIC_SPARES_USED_OK) eq "1" }]

set plan {}
set stream [open $::env(HIC_SPARES_PLAN)]
while { [gets $stream line] >= 0 } {
  if { $line ne "" && ![string match "#*" $line] && ![string match "name,*" $line] } {
    lappend plan [split $line ,]
  }
}
close $stream
if { [llength $plan] == 0 } {
  puts "check_spares: FAIL, the plan $::env(HIC_SPARES_PLAN) is empty"
  exit 1
}

proc microns { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc is_tie { inst } {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# An input is tied when the only driver of its net is a tie cell.
proc tied { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [is_tie [$other getInst]]
    }
  }
  return 0
}

proc loads_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  return [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# place, orientation and status of each planned cell
set planned {}
set found {}
foreach entry $plan {
  lassign $entry name role master cluster unit x y orient tie
  dict set planned $name 1
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "$name is missing"
    continue
  }
  dict set found $name $inst
  set actual [[$inst getMaster] getName]
  if { $role in {spare tie} && $actual ne $master } {
    fail "$name is $actual, planned $master"
  }
  lassign [$inst getLocation] actual_x actual_y
  if { $actual_x != [ord::microns_to_dbu $x] || $actual_y != [ord::microns_to_dbu $y] } {
    fail "$name is at ([microns $actual_x], [microns $actual_y]), planned ($x, $y)"
  }
  if { [$inst getOrient] ne $orient } {
    fail "$name is [$inst getOrient], planned $orient"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { ![$inst isDoNotTouch] } {
    fail "$name is not dont_touch"
  }
}

# connections
# A spare is free while every input hangs on a tie cell and its output is open. A REVISION pair has one tie
# driving the read logic and the other open.
set free 0
set used {}
set spares_found 0
set ties 0
set clusters {}
set spare_area 0.0
foreach entry $plan {
  lassign $entry name role master cluster unit x y orient tie
  if { ![dict exists $found $name] } {
    continue
  }
  set inst [dict get $found $name]
  set master_area [expr { [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
    * [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
  switch -- $role {
    spare {
      set spare_area [expr { $spare_area + $master_area }]
      dict lappend clusters $cluster $inst
      incr spares_found
      set inputs [lmap iterm [$inst getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
      set untied [lmap iterm $inputs { if { ![tied $iterm] } { [$iterm getMTerm] getName } else continue }]
      set loads [loads_of [output_of $inst]]
      if { [llength $untied] == 0 && $loads == 0 } {
        incr free
      } elseif { $used_ok } {
        lappend used $name
      } else {
        set how {}
        if { [llength $untied] } {
          lappend how "[join $untied {, }] off its tie"
        }
        if { $loads } {
          lappend how "output drives $loads pins"
        }
        fail "$name is used: [join $how {, }]"
      }
    }
    tie {
      set spare_area [expr { $spare_area + $master_area }]
      dict lappend clusters $cluster $inst
      incr ties
      set output [output_of $inst]
      set loads [loads_of $output]
      if { $loads > 8 } {
        fail "$name drives $loads inputs, over the fanout limit of 8"
      }
      if { $loads > 0 && ![[$output getNet] isDoNotTouch] } {
        fail "the net of $name is not dont_touch"
      }
    }
    revision_spare {
      set spare_area [expr { $spare_area + $master_area }]
      if { ![dict exists $found $tie] } {
        continue
      }
      set revision_tie [dict get $found $tie]
      set masters [lsort [list [[$revision_tie getMaster] getName] [[$inst getMaster] getName]]]
      if { $masters ne {sg13g2_tiehi sg13g2_tielo} } {
        fail "REVISION pair $tie and $name holds [join $masters { and }], not one tiehi and one tielo"
      }
      set tie_loads [loads_of [output_of $revision_tie]]
      set spare_loads [loads_of [output_of $inst]]
      if { $tie_loads > 0 && $spare_loads == 0 } {
        incr free
      } elseif { $used_ok && $tie_loads == 0 && $spare_loads > 0 } {
        lappend used $name
      } else {
        fail "REVISION pair $tie and $name drives $tie_loads and $spare_loads loads"
      }
    }
  }
}

# Spares outside the plan would be picked by an ECO without being checked.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]] } {
    fail "[$inst getName] is not in the plan"
  }
}

# distance of logic from the clusters
# Every standard cell but fill and the spares counts as logic, and a distance is Manhattan from the cell's
# centre to the centre of the cluster's box.
set centres {}
dict for {cluster cells} $clusters {
  set boxes [lmap inst $cells { $inst getBBox }]
  set x [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2.0 }]
  set y [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2.0 }]
  lappend centres [list $cluster $x $y]
}
set cell_area 0.0
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
  if { [llength $centres] == 0 } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set nearest ""
  foreach centre $centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_cell [format "%s at (%s, %s), cluster %s" [$inst getName] [microns [expr { int($x) }]] \
      [microns [expr { int($y) }]] $nearest_cluster]
  }
}
set farthest [ord::dbu_to_microns [expr { int($farthest) }]]
if { [llength $centres] == 0 } {
  fail "no spare cluster is in the layout"
} elseif { $farthest > $distance_limit } {
  fail [format "%s lies %.1f um from the nearest cluster, over %s um" $farthest_cell $farthest $distance_limit]
}

# summary
set spares [llength [lmap entry $plan { if { [lindex $entry 1] eq "spare" } { set entry } else continue }]]
set pairs [llength [lmap entry $plan { if { [lindex $entry 1] eq "revision_spare" } { set entry } else continue }]]
puts ""
puts [format "%-36s %s" "Figure" "Value"]
puts [format "%-36s %d" "clusters" [llength $centres]]
puts [format "%-36s %d of %d planned" "spare cells" $spares_found $spares]
puts [format "%-36s %d" "tie cells of the clusters" $ties]
puts [format "%-36s %d" "REVISION pairs" $pairs]
puts [format "%-36s %.1f um2" "spare area" $spare_area]
puts [format "%-36s %.2f%% of %.0f um2" "share of the other standard cells" \
  [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0 }] $cell_area]
puts [format "%-36s %.1f um (limit %s um), %s" "largest distance of logic" $farthest $distance_limit $farthest_cell]
puts [format "%-36s %d" "free spares and REVISION pairs" $free]
puts [format "%-36s %d" "used by an ECO" [llength $used]]
foreach name $used {
  puts "  used $name"
}
puts ""
if { [llength $failures] > 0 } {
  puts "check_spares: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_spares: PASS, [llength $centres] clusters and $pairs REVISION pairs as planned, [llength $used] used"
