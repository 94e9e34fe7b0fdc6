# Setup and hold of the placed design in functional mode, with placement parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIC_CHECK_ODB)
read_sdc $::env(HIC_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(HIC_TIMING_REPORT)
set summary [open $report.summary w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 4 -digits 3 >> $report
puts [exec cat $report.summary]
