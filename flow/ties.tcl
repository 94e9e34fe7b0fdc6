# Shared tie cells, regrouped from the floorplan's one tie a load
set block [ord::get_db_block]
set fanout_limit $::env(HIC_TIE_FANOUT)
set reach [ord::microns_to_dbu $::env(HIC_TIE_DISTANCE)]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of { net } {
  return [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } continue else { set iterm } }]
}

# The spare clusters' ties and the REVISION pairs are dont_touch, and a metal ECO relies on them staying
# exactly as they are, so they are neither regrouped nor checked.
proc is_protected { inst } {
  set net [[output_of $inst] getNet]
  return [expr { [$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch]) }]
}

# Only the floorplan's own ties are regrouped. The shared ties are FIRM, so a second run leaves them as
# they are and checks them again.
proc is_stock { inst } {
  return [expr { [$inst getPlacementStatus] in {PLACED UNPLACED} && ![is_protected $inst] }]
}

proc pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    utl::error FLW 880 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape."
  }
  return [list $x $y]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Distances are Manhattan, from the tie's centre to the load pin.
proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

# row sites, and what already takes them: channel blockages, which hold only buffers, and fixed cells
set ::row_levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_levels [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::level_list [lsort -integer [dict keys $::row_levels]]
set ::taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach level $::level_list {
    if { [$box yMax] > $level && [$box yMin] < $level + $::row_height } {
      dict lappend ::taken $level [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The nearest free row site for a cell of this width whose centre should be at (x, y).
proc row_place { x y width reach } {
  set best {}
  foreach level $::level_list {
    set rise [expr { abs($level + $::row_height / 2 - $y) }]
    if { $rise > $reach || ([llength $best] && $rise >= [lindex $best 3]) } continue
    set spans [expr { [dict exists $::taken $level] ? [dict get $::taken $level] : {} }]
    foreach segment [dict get $::row_levels $level] {
      lassign $segment low high step orient
      set candidates [list [expr { $x - $width / 2 }]]
      foreach span $spans {
        lappend candidates [expr { [lindex $span 0] - $width }] [lindex $span 1]
      }
      foreach candidate $candidates {
        set candidate [expr { min(max($candidate, $low), $high - $width) }]
        set below [expr { $low + ($candidate - $low) / $step * $step }]
        foreach site [list $below [expr { $below + $step }]] {
          if { $site < $low || $site + $width > $high } continue
          set free 1
          foreach span $spans {
            if { [lindex $span 1] > $site && [lindex $span 0] < $site + $width } {
              set free 0
              break
            }
          }
          if { !$free } continue
          set cost [expr { $rise + abs($site + $width / 2 - $x) }]
          if { ![llength $best] || $cost < [lindex $best 3] } {
            set best [list $site $level $orient $cost]
          }
        }
      }
    }
  }
  return $best
}

# The centre that keeps a group's farthest load nearest is the middle of its spans along x + y and x - y.
proc group_centre { points } {
  set sums [lmap point $points { expr { [lindex $point 0] + [lindex $point 1] } }]
  set differences [lmap point $points { expr { [lindex $point 0] - [lindex $point 1] } }]
  set sum [expr { ([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2 }]
  set difference [expr { ([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2 }]
  return [list [expr { ($sum + $difference) / 2 }] [expr { ($sum - $difference) / 2 }]]
}

proc spread { points } {
  set sums [lmap point $points { expr { [lindex $point 0] + [lindex $point 1] } }]
  set differences [lmap point $points { expr { [lindex $point 0] - [lindex $point 1] } }]
  return [expr { max([tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums],
                     [tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]) }]
}

proc tie_figures { masters } {
  set figures {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if { [$cell getName] ni $masters } continue
    dict incr figures [$cell getName]
    dict incr figures area [expr { [$cell getWidth] * [$cell getHeight] }]
  }
  return $figures
}

set before [tie_figures $tie_masters]
set placed_ties 0

foreach master_name $tie_masters {
  # loads of the ties that drive one load each
  set loads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name || ![is_stock $inst] } continue
    set net [[output_of $inst] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } continue
    set pins [loads_of $net]
    if { [llength $pins] == 1 } {
      lappend loads [list [lindex $pins 0] $inst [pin_place [lindex $pins 0]]]
    }
  }
  set width [[[ord::get_db] findMaster $master_name] getWidth]

  # buckets twice the reach wide, so that a group's loads lie in the seed's bucket or a neighbour
  set bucket_size [expr { 2 * $reach }]
  set buckets {}
  set order {}
  for { set index 0 } { $index < [llength $loads] } { incr index } {
    lassign [lindex $loads $index 2] x y
    dict lappend buckets "[expr { $x / $bucket_size }] [expr { $y / $bucket_size }]" $index
    lappend order [list $index $x $y]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] { lindex $entry 0 }]
  set grouped {}

  # Groups grow from the westmost free load by its nearest free neighbours, as long as the group still fits
  # within the reach of one centre.
  foreach seed $order {
    if { [dict exists $grouped $seed] } continue
    lassign [lindex $loads $seed 2] seed_x seed_y
    set near {}
    foreach column {-1 0 1} {
      foreach line {-1 0 1} {
        set key "[expr { $seed_x / $bucket_size + $column }] [expr { $seed_y / $bucket_size + $line }]"
        if { ![dict exists $buckets $key] } continue
        foreach index [dict get $buckets $key] {
          if { $index == $seed || [dict exists $grouped $index] } continue
          set gap [distance [lindex $loads $seed 2] [lindex $loads $index 2]]
          if { $gap <= 2 * $reach } {
            lappend near [list $index $gap]
          }
        }
      }
    }
    set group [list $seed]
    set points [list [lindex $loads $seed 2]]
    foreach entry [lsort -integer -index 1 $near] {
      if { [llength $group] >= $fanout_limit } break
      set point [lindex $loads [lindex $entry 0] 2]
      if { [spread [concat $points [list $point]]] <= 2 * $reach } {
        lappend group [lindex $entry 0]
        lappend points $point
      }
    }

    # The row site can take the tie away from the centre, most of all at an SRAM's pin edge, so the loads
    # farthest from the seed leave the group until the rest are within reach of the site.
    while 1 {
      set spot [row_place {*}[group_centre $points] $width $reach]
      if { [llength $spot] } {
        set centre [list [expr { [lindex $spot 0] + $width / 2 }] [expr { [lindex $spot 1] + $::row_height / 2 }]]
        set farthest_load [tcl::mathfunc::max {*}[lmap point $points { distance $point $centre }]]
        if { $farthest_load <= $reach } break
      }
      if { [llength $group] == 1 } {
        utl::error FLW 881 "No row site within reach of [[lindex $loads $seed 1] getName]'s load."
      }
      set group [lrange $group 0 end-1]
      set points [lrange $points 0 end-1]
    }

    # Of the group's own ties, the one nearest the site moves there, and the other loads join its net. It is
    # made FIRM because the detailed placer would otherwise slide it anywhere inside its loads' bounding box,
    # which costs no wire length but takes it out of reach.
    set keeper [lindex [lsort -integer -index 1 [lmap index $group {
      list $index [distance [centre_of [lindex $loads $index 1]] $centre] }]] 0 0]
    set tie [lindex $loads $keeper 1]
    set net [[output_of $tie] getNet]
    lassign $spot x y orient
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr { $x + $width }]]
    incr placed_ties
    foreach index $group {
      dict set grouped $index 1
      if { $index == $keeper } continue
      set pin [lindex $loads $index 0]
      $pin disconnect
      $pin connect $net
    }
  }
}

# ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $tie_masters || ![is_stock $inst] } continue
  set net [[output_of $inst] getNet]
  if { $net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0) } {
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# Every tie but the protected ones must meet both limits, whatever placed it.
set largest_fanout 0
set farthest 0
set macro_pins 0
set reset_pins 0
set broken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $tie_masters || [is_protected $inst] } continue
  set net [[output_of $inst] getNet]
  if { $net eq "NULL" } continue
  set pins [loads_of $net]
  set fanout [expr { [llength $pins] + [llength [$net getBTerms]] }]
  set largest_fanout [expr { max($largest_fanout, $fanout) }]
  set reach_of_tie 0
  foreach pin $pins {
    set reach_of_tie [expr { max($reach_of_tie, [distance [pin_place $pin] [centre_of $inst]]) }]
    if { [[[$pin getInst] getMaster] isBlock] } {
      incr macro_pins
    } elseif { [[$pin getMTerm] getName] eq "RESET_B" } {
      incr reset_pins
    }
  }
  set farthest [expr { max($farthest, $reach_of_tie) }]
  if { $fanout > $fanout_limit || $reach_of_tie > $reach } {
    lappend broken [format "%s drives %d loads, the farthest %.2f um away" [$inst getName] $fanout \
      [ord::dbu_to_microns $reach_of_tie]]
  }
}

set after [tie_figures $tie_masters]
foreach master_name $tie_masters {
  utl::info FLW 882 [format "%s: %d before, %d after." $master_name [dict get $before $master_name] \
    [dict get $after $master_name]]
}
set area_unit [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
utl::info FLW 883 [format "Shared ties: %.1f um2 of tie cells before, %.1f after, %d ties placed, %d removed,\
  largest fanout %d, farthest load %.2f um, %d SRAM pins and %d flop resets on shared ties." \
  [expr { [dict get $before area] / $area_unit }] [expr { [dict get $after area] / $area_unit }] $placed_ties \
  $removed $largest_fanout [ord::dbu_to_microns $farthest] $macro_pins $reset_pins]
if { [llength $broken] } {
  utl::error FLW 884 "[llength $broken] ties break a limit (fanout $fanout_limit, reach\
    $::env(HIC_TIE_DISTANCE) um): [join [lrange $broken 0 4] {; }]"
}
