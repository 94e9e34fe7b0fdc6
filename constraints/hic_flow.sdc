# Place and route: functional clocks, with scan_en and test_mode left free so that shift paths are repaired too

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The supply ports are left out because a load on them crashes OpenSTA when the SDC is read again on a built
# timing graph, after the clock tree.
set_load 0.010 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# samples and strobe, from the decimator
set sample_inputs [get_ports {sample_valid sample_i[*] sample_q[*] symbol_start}]
set_input_delay {*}$core_outside -max 4.0 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports sample_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sample_ready]

# bins, to the demodulator
set bin_outputs [get_ports {bin_valid bin_i[*] bin_q[*] bin_index[*]}]
set_input_delay {*}$core_outside -max 4.5 [get_ports bin_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports bin_ready]
set_output_delay {*}$core_outside -max 4.5 $bin_outputs
set_output_delay {*}$core_outside -min 0.0 $bin_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan ports, chain 0 on pclk and chains 1 to 7 on clk, 40% of the period outside
set_input_delay {*}$apb_outside -max 8.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# test controls
# scan_en and test_mode change only with the clocks stopped. They get a full core period to fan out and no hold
# check, which would otherwise pad thousands of scan enable and reset pins.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_false_path -hold -from $test_inputs

# The gates that hold scan_out low in functional mode put scan_en on a path to every scan_out. Both ends are
# static in each mode (case analysis in the mode constraints), so that path is not timed. The pclk flops' scan
# enables get one pclk period, since the clk-to-pclk bound of 10 ns would count the enable's whole fanout tree
# against the core clock's latency.
set_false_path -from $test_inputs -to [get_ports scan_out*]
set_max_delay 20.0 -from $test_inputs -to [get_clocks pclk]

# resets
# rst_n and presetn are asserted asynchronously and released through two-flop synchronizers, so they get a
# bound on the way to the synchronizers and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# clk and pclk are asynchronous. The APB handshake crosses through two-flop synchronizers and its data is held
# stable while the request or acknowledge is up, so each direction gets a bound and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
