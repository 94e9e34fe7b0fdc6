# Host interference canceller, flat block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned cells: twice the statement of work's 31,000, since the synthesized netlist carries about one
# ABC buffer for each logic cell
cells = 62000

[limits]
ir_drop_pct = 2.5

# Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip grid's
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10.0

# core and APB clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# samples and strobe, from the adjacent decimator
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "symbol_start"
modes = ["func"]
input_ns = [0.0, 4.0]

# bins, to the demodulator across the baseband
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at every port, clocks too
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_symbol_cycles"
max = 69120

[[goal]]
figure = "bench_latency_cycles"
max = 30000

# outline fixed at RTL freeze: 2,581.92 x 1,844.64 um, 1.4:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 4762713
