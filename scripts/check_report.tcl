# Report lines of the own checks: printed, written to the report, and failures collected
set report [open $::env(HIC_VIEWS_REPORT) w]
set failures {}

proc say { line } {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail { line } {
  lappend ::failures $line
  say "FAIL $line"
}
