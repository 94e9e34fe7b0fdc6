# Flow database against its constraints, placement and supplies
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIC_CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# A query in the SDC that matches nothing stops the read, where OpenSTA would only warn.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sta_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [sta_QUERY {*}$args]
    if { [llength $found] == 0 } {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
if { [catch { read_sdc $::env(HIC_SDC_FILE) } message] } {
  fail "constraints: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, clocks and loops
# The asynchronous resets have no input delay by design, so that test of check_setup is left out. OpenSTA
# also calls an endpoint unconstrained when only a set_max_delay bounds it (the presetn synchronizer on
# clk), so such an endpoint passes if a timed path reaches it.
set setup_errors [sta::check_timing_cmd 0 1 1 1 1 1 1]
foreach error $setup_errors {
  set message [lindex $error 0]

  # Spare flops have their clock tied off until an ECO wires them, so only other unclocked pins fail.
  if { [string match {*unclocked register*} $message] } {
    set unclocked [lsearch -all -inline -not [lrange $error 1 end] spare_*]
    if { [llength $unclocked] > 0 } {
      fail "check_setup: $message $unclocked"
    }
    continue
  }
  if { ![string match {*unconstrained endpoint*} $message] } {
    fail "check_setup: $message [lrange $error 1 end]"
    continue
  }
  foreach name [lrange $error 1 end] {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || [llength [find_timing_paths -to $pin -path_delay max]] == 0 } {
      fail "check_setup: unconstrained endpoint $name"
    }
  }
}
puts [format "Worst setup slack %.3f ns" [sta::worst_slack -max]]

# placement
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "check_power_grid $net: $message"
  }
}

# warnings of the flow's own timing sessions
foreach log [glob -nocomplain $::env(LOG_DIR)/\[1-3\]_*.log] {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if { [string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line] } {
      fail "[file tail $log]: $line"
    }
  }
  close $channel
}

if { [llength $failures] > 0 } {
  puts "check_reports: [llength $failures] failures"
  exit 1
}
puts "check_reports: passed"
