# Routed repair on extracted parasitics
# Hold at the SRAM inputs and the routed slew and load differ from the placement estimates that the repair after
# the tree saw. This step extracts the routed design, repairs hold, slew, capacitance and setup, routes the
# signal nets again, repairs antennas with the fill cells out of the rows, and fills again.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(HIC_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(HIC_DONT_USE_CELLS)
source [file join [file dirname [info script]] global_route.tcl]

# extraction
# extract_parasitics rewrites the wires that it measures and drops the router's minimum-area patches, so the
# routed database is extracted by a session of its own. Sign-off times the slow corner with 12% more wire
# capacitance and the fast corner with 12% less, and the copies read here do the same.
proc extract_routed { odb tag } {
  set spef $::env(RESULTS_DIR)/6_eco_$tag.spef
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set output [open $script w]
  puts $output "read_db $odb"
  puts $output "define_process_corner -ext_model_index 0 X"
  puts $output "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $output "write_spef $spef"
  close $output
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr

  set input [open $spef r]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set output [open $::env(RESULTS_DIR)/6_eco_${tag}_$corner.spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $output
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_${tag}_$corner.spef
  }
}
extract_routed $::env(RESULTS_DIR)/5_route.odb routed

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers

# The cells in place now stay where they are, so that only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold cells have slow outputs, so slew and load are repaired again after them. The nets that the repair
# made have no extracted parasitics, and without an estimate the resizer would take them as wire-load models
# (EST-0027) and miss the long ones to the SRAM pins, so that pass runs on placement estimates.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup_margin $::env(HIC_ECO_SETUP_MARGIN) -hold_margin $::env(HIC_ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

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

# Every signal net loses its wires and is routed again on the updated global routes. The detailed router stops
# on old wires of a net that it has to route again (DRT-1010), and a whole pass took 15 minutes at 8 threads.
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 831 "Routed repair: [llength $touched] new or resized cells, $rerouted nets routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# figures of the repaired layout, from its own extraction
extract_routed $::env(RESULTS_DIR)/6_1_fill.odb repaired
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
