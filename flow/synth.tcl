# Synthesis of the hic block, with clock gates inferred ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# revision ties
# The REVISION bits are tie cells of the RTL's own, and the constant must stay a wire into the read logic.
setattr -set keep 1 t:sg13g2_tiehi t:sg13g2_tielo

# register arrays
# Unpacked arrays arrive from read_slang as memories. We map them to flops here, one word at a time, because
# the memory passes in synth would drop constant bit lanes and fold the words into one wide word, and the flops
# would then carry bit names that do not match the RTL.
memory_collect
memory_map

# register names
# Each register's own wire is marked before flattening, so that it names the flop wherever an alias (a port
# of the next level, or a net that ABC finds equal to it) would otherwise win on alphabetical order.
setattr -set keep 1 t:\$*dff* %x:+\[Q\] t:\$*dff* %d

# coarse
# The unit count keeps every module whole, so that stat reports each unit on its own.
if { $::env(SYNTH_HIERARCHICAL) } {
  keep_hierarchy
}

# Multipliers are Booth encoded. With plain arrays the lane's filter product missed the slow corner by
# 1.27 ns at placement, and with Booth it met with 0.57 ns to spare in 6% less cell area.
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -booth -run :fine {*}$adder_map

# Flops are kept through the fine stage, so that opt_merge does not fold two RTL registers whose next states
# happen to be the same logic after ABC. The attribute is taken off again before mapping.
setattr -set keep 1 t:\$*dff*
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete t:\$print
opt -purge

# flop names
splitnets
yosys rename -wire t:*DFF*

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# Every group of flops that shares a clock and an enable gets its own gate. The test enable is tied low here
# and joined to scan_en at scan replacement.
clockgate -pos $::env(HIC_CLOCK_GATE) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(HIC_CLOCK_GATE_MIN_FLOPS)

# flops and logic
setattr -unset keep t:\$_*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets

# Registers that nothing reads lose the name mark, so that the clean-up below removes them.
select -set registers w:* a:keep %i
select -set read @registers %co1 @registers %d %ci1 @registers %i
setattr -unset keep @registers @read %d x:* %d
opt_clean -purge

# ties and buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
