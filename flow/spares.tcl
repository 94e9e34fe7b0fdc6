# Spare cells and the REVISION ties, placed by the plan and fixed ahead of global placement
# The cells are FIRM, so that the global and detailed placers flow around them and the routed repair, which
# locks and unlocks only PLACED cells, leaves them where they are. dont_touch keeps the resizer off them and
# their tie nets.
set block [ord::get_db_block]

set plan {}
set stream [open $::env(HIC_SPARE_PLAN)]
while { [gets $stream line] >= 0 } {
  if { $line ne "" && ![string match "#*" $line] && ![string match "name,*" $line] } {
    lappend plan [split $line ,]
  }
}
close $stream

# A cell must start on a site of a row that covers it, in that row's orientation.
set ::spare_rows {}
set ::spare_cells {}
foreach row [$block getRows] {
  dict lappend ::spare_rows [[$row getBBox] yMin] $row
}

proc place_fixed { inst x_um y_um orient } {
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set width [[$inst getMaster] getWidth]
  set legal 0
  foreach row [expr { [dict exists $::spare_rows $y] ? [dict get $::spare_rows $y] : {} }] {
    set box [$row getBBox]
    if { [$box xMin] <= $x && $x + $width <= [$box xMax] && [$row getOrient] eq $orient
         && ($x - [$box xMin]) % [[$row getSite] getWidth] == 0 } {
      set legal 1
      break
    }
  }
  if { !$legal } {
    utl::error FLW 841 "Planned place of [$inst getName] at ($x_um, $y_um) $orient is not a row site."
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::spare_cells $inst
}

proc new_cell { master_name name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 842 "The kit has no cell $master_name."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if { $inst eq "NULL" } {
    utl::error FLW 843 "Cannot create $name: the name is taken."
  }
  return $inst
}

# tie cells first, since the spares connect to their nets
set ties {}
foreach entry $plan {
  lassign $entry name role master cluster unit x y orient tie
  if { $role ne "tie" } continue
  set inst [new_cell $master $name]
  # A net must not share its cell's name, or the netlist cannot be read back.
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  place_fixed $inst $x $y $orient
  dict set ties $name $net
}

# Every input of a spare hangs on its tie, and its output stays open.
set spares 0
set clusters {}
foreach entry $plan {
  lassign $entry name role master cluster unit x y orient tie
  if { $role ne "spare" } continue
  set inst [new_cell $master $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [dict get $ties $tie]
    }
  }
  place_fixed $inst $x $y $orient
  dict set clusters $cluster 1
  incr spares
}

# REVISION pairs
# Each REVISION tie gets a tie of the other value abutting it, left unconnected, so that a new value is a
# change of one wire.
set opposite {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
set pairs 0
foreach entry $plan {
  lassign $entry name role master cluster unit x y orient tie
  if { $role eq "revision" } {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 844 "The REVISION tie $name is not in the design."
    }
    $inst setDoNotTouch 0
    place_fixed $inst $x $y $orient
  } elseif { $role eq "revision_spare" } {
    set revision_tie [$block findInst $tie]
    if { $revision_tie eq "NULL" } {
      utl::error FLW 844 "The REVISION tie $tie is not in the design."
    }
    set inst [new_cell [dict get $opposite [[$revision_tie getMaster] getName]] $name]
    place_fixed $inst $x $y $orient
    incr pairs
  }
}

# Supplies and dont_touch
# global_connect skips dont_touch cells, and odb refuses to connect a pin to a dont_touch net, so both are
# set only once everything is wired. The REVISION ties had dont_touch when the grid was built, and get their
# supplies here too.
global_connect
foreach inst $::spare_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 846 "[$inst getName] pin [[$iterm getMTerm] getName] has no supply."
    }
  }
  $inst setDoNotTouch 1
}
dict for {name net} $ties {
  $net setDoNotTouch 1
}

utl::info FLW 845 "Spare cells: $spares in [dict size $clusters] clusters on [dict size $ties] tie cells,\
  $pairs REVISION pairs."
