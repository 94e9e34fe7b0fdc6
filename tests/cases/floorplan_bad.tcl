# Damaged floorplan for check_floorplan: each edit below breaks one target that the check holds
set block [ord::get_db_block]

# a south-row macro turned to R0, its pins facing the die edge
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin] } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

# a bin output moved to the north edge
set die [$block getDieArea]
place_pin -pin_name bin_valid -layer Metal2 -location [list 1200.0 [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.2 0.5} -force_to_die_boundary

# a flop dropped into the first channel of the north row
set north_row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [[$block getCoreArea] yMax] } {
    lappend north_row [$inst getBBox]
  }
}
set west_edge [lindex [lsort -integer [lmap box $north_row {$box xMax}]] 0]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    $inst setLocation [expr { $west_edge + 10000 }] [expr { [[$block getCoreArea] yMax] - 100000 }]
    break
  }
}

# a supply strap on TopMetal2
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] 100000 100000 104000 1600000 STRIPE

# a scan flop whose test enable no longer comes from scan_en
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    [$inst findITerm SCE] disconnect
    break
  }
}
