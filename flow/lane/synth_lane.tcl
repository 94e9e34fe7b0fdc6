# One equalizer lane alone, mapped for delay at the slow corner with scan flops and per-tap clock gates
yosys -import

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build $::env(LANE_BUILD)
set top $::env(LANE_TOP)

read_liberty -lib $liberty
read_slang {*}$::env(LANE_SOURCES) --top $top
hierarchy -check -top $top

# generic synthesis with Booth multipliers and prefix adders
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Registers that load under an enable get a latch-based gate in place of a hold mux. The gate's test
# enable is tied low here, and scan insertion connects it.
if {$::env(LANE_CLOCK_GATES)} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
}

# registers: plain reset flops first, then the scan flop in their place
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_* -dont_use sg13g2_sdf* -dont_use sg13g2_dfrbpq_2
techmap -map [file dirname [info script]]/scan_flop_map.v
opt -purge

# logic mapped for a 10 ns clock
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D 10000 -liberty $liberty -constr $build/abc.constr \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

tee -o $build/$top.stat.txt stat -liberty $liberty
check -assert
write_verilog -noattr -noexpr $build/$top.v
