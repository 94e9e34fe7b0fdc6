# Macro rows along the north and south core edges, pins facing the central band
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros are found by their kit master and taken in the order of their instance names (ring 0 to 2, working
# set bank 0 and 1).
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply {{a b} {string compare [$a getName] [$b getName]}} } $found]
}

proc width_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Channels keep to the 0.48 um site grid so that the rows beside them end cleanly, and are widened, never
# narrowed, to reach it.
proc on_site_grid { x rounding } {
  set origin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set sites [tcl::mathfunc::$rounding [expr { ($x - $origin) / 0.48 }]]
  return [expr { $origin + 0.48 * $sites }]
}

proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

lassign [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist] ring0 ring1 ring2
lassign [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist] work0 work1
set spectrum [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
set snapshot [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
foreach inst [list $ring0 $ring1 $ring2 $work0 $work1 $spectrum $snapshot] {
  if { $inst eq "" || [llength $inst] != 1 } {
    utl::error FLW 801 "Expected seven macros: three rings, two working-set banks, spectrum and snapshot."
  }
}

# north row, pins down
set north_y [expr { $core_top - [height_of $ring0] }]
put_macro $ring0 $core_left $north_y R0
set ring1_x [on_site_grid [expr { $core_left + [width_of $ring0] + 60.0 }] ceil]
put_macro $ring1 $ring1_x $north_y R0
put_macro $spectrum [expr { $core_right - [width_of $spectrum] }] [expr { $core_top - [height_of $spectrum] }] R0

# south row, pins up
put_macro $ring2 $core_left $core_bottom MX
set work1_x [expr { $core_right - [width_of $work1] }]
put_macro $work1 $work1_x $core_bottom MX
set work0_x [on_site_grid [expr { $work1_x - 40.0 - [width_of $work0] }] floor]
put_macro $work0 $work0_x $core_bottom MX

# The snapshot feeds the lanes, so it stands in the interior 200 um below ring 0's pins, facing down.
set snapshot_y [expr { $north_y - 200.0 - [height_of $snapshot] }]
put_macro $snapshot $core_left $snapshot_y R0

# A gap under 200 um between macros of one row is a channel. A soft blockage keeps logic out of it, where
# global routing would otherwise overflow at the channel mouths, and still lets buffers in. The wider gaps
# are the APB window in the north row and the clock, reset and scan window in the south row.
proc channel_between { west east } {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if { [ord::dbu_to_microns [expr { [$east_box xMin] - [$west_box xMax] }]] >= 200.0 } {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$west_box xMax] \
    [expr { max([$west_box yMin], [$east_box yMin]) }] [$east_box xMin] \
    [expr { min([$west_box yMax], [$east_box yMax]) }]]
  $blockage setSoft
}

channel_between $ring0 $ring1
channel_between $ring1 $spectrum
channel_between $ring2 $work0
channel_between $work0 $work1

foreach inst [list $ring0 $ring1 $spectrum $snapshot $ring2 $work0 $work1] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-34s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
