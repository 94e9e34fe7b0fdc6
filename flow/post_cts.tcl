# Timing repair on the built clock tree

# The port budgets in the flow SDC count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(HIC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] macro_clock.tcl]

# slew and capacitance, then setup and hold
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
