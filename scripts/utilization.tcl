# Utilization of the routed block against the floorplan target
set limit $::env(HIC_UTILIZATION_LIMIT)
set tolerance $::env(HIC_UTILIZATION_TOLERANCE)
read_db $::env(HIC_CHECK_ODB)
set block [ord::get_db_block]

# cell groups
# Utilization is cells and macros over the core. Every standard cell counts, the tie cells, antenna diodes,
# hold delay cells and clock tree included. Filler and decap cells (LEF class CORE SPACER) only close the rows
# and are left out. The core is taken whole, with nothing deducted for halos, channels or blockages.
set groups {
  {flops sg13g2_sdf*}
  {flops sg13g2_df*}
  {"clock gates" sg13g2_slgcp_*}
  {"delay cells" sg13g2_dlygate*}
  {"buffers and inverters" sg13g2_buf_*}
  {"buffers and inverters" sg13g2_inv_*}
  {"tie cells" sg13g2_tie*}
  {"antenna diodes" sg13g2_antenna*}
}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set group "SRAM macros"
  } elseif { [$master isFiller] } {
    set group "fill, not counted"
  } else {
    set group "other logic"
    foreach entry $groups {
      if { [string match [lindex $entry 1] $name] } {
        set group [lindex $entry 0]
        break
      }
    }
  }
  dict lappend area $group $size
}
if { ![dict exists $area "SRAM macros"] } {
  error "the database holds no SRAM macro"
}

# utilization
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set counted 0.0
puts [format "%-24s %8s %14s" "Group" "Cells" "Area (um2)"]
foreach group [list flops "clock gates" "buffers and inverters" "delay cells" "tie cells" "antenna diodes" \
  "other logic" "SRAM macros" "fill, not counted"] {
  if { ![dict exists $area $group] } {
    continue
  }
  set sizes [dict get $area $group]
  set group_area [tcl::mathop::+ {*}$sizes]
  puts [format "%-24s %8d %14.1f" $group [llength $sizes] $group_area]
  if { $group ne "fill, not counted" } {
    set counted [expr { $counted + $group_area }]
  }
}
set utilization [expr { 100.0 * $counted / $core_area }]
puts [format "Core %.2f x %.2f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  $core_area]
set verdict [expr { $utilization > $limit + $tolerance ? "FAIL" : "PASS" }]
puts [format "utilization: %s, %.3f%% of the core (%.1f um2 of cells and macros), limit %.1f%% plus %.1f points of tolerance" \
  $verdict $utilization $counted $limit $tolerance]
exit [expr { $verdict eq "FAIL" }]
