# Routed repair on extracted parasitics
# Hold at the SRAM inputs and the routed slew and load differ from the placement estimates that the repair after
# the tree saw. This step extracts the routed design, repairs hold, slew, capacitance and setup, reroutes only the
# nets that changed, repairs antennas with the fill cells out of the rows, and fills again.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(HIC_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(HIC_DONT_USE_CELLS)
source [file join [file dirname [info script]] global_route.tcl]

remove_fillers

# extraction
proc read_routed_parasitics { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The cells in place now stay where they are, so that only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.0 -hold_margin $::env(HIC_ECO_HOLD_MARGIN) -repair_tns 100 -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The detailed router can't take up the old wires of a net that it has to route again (DRT-1010), so every
# signal net loses its wires and is routed again on the updated global routes.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 831 "Routed repair: [llength $touched] new or resized cells, $moved moved, $rerouted nets routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas
# A diode needs a free site next to the gate, which exists only while the fill cells are out.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(HIC_FILL_CELLS)
global_connect
check_placement

read_routed_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
