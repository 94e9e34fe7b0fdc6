# Slow-corner timing of the synthesized lane: scan flops, 5% OCV and the specification's setup uncertainty
set build $::env(LANE_BUILD)
set top $::env(LANE_TOP)

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $build/$top.v
link_design $top

create_clock -name clk -period $::env(LANE_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Lane inputs come from registers next to it, so they arrive one flop's clock-to-output after the edge.
set_input_delay 0.35 -clock clk [delete_from_list [all_inputs] [get_ports {clk reset_n}]]
set_output_delay 0.0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/$top.worst.txt
report_checks -path_delay max -from [get_cells {tap_re* tap_im*}] -to [get_cells {tap_re* tap_im*}] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/$top.tap_loop.txt

# worst slack into each register group of the lane
set summary [open $build/$top.wns.txt w]
foreach group {tap_re tap_im product_re product_im correlation_re correlation_im update_re update_im sum_re sum_im
               operand_w_sum operand_x_sum update_operand_sum} {
  set cells [get_cells -quiet ${group}*]
  if {[llength $cells] == 0} {
    continue
  }
  set path [lindex [find_timing_paths -to $cells -path_delay max] 0]
  puts $summary [format "%-20s %7.3f" $group [get_property $path slack]]
}
set worst [sta::worst_slack -max]
puts $summary [format "%-20s %7.3f" worst $worst]
close $summary

if {$worst < 0.0} {
  puts "lane misses the clock: worst slack $worst ns"
  exit 1
}
