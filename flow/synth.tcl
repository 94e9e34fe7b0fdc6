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

# function split
# HIC_SYNTH_FUNCTIONS=1 (make count-functions) splits the largest units into one module for each function, so
# that stat counts their cells by function. ABC cannot merge logic across those modules, so a split unit adds up
# to somewhat more than its whole count. The option is off in the flow.
set split_functions 0
if { [env_var_exists_and_non_empty HIC_SYNTH_FUNCTIONS] } {
  set split_functions $::env(HIC_SYNTH_FUNCTIONS)
}

# coarse
# The unit count keeps every module whole, so that stat reports each unit on its own.
if { $::env(SYNTH_HIERARCHICAL) || $split_functions } {
  keep_hierarchy
}

# Multipliers are Booth encoded. With plain arrays the lane's filter product missed the slow corner by
# 1.27 ns at placement, and with Booth it met with 0.57 ns to spare in 6% less cell area.
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if { !$split_functions } {
  synth -flatten -booth -run :fine {*}$adder_map
} else {
  # function table
  # A class named flops_* takes the flops that drive the registers listed. Any other class takes the input
  # cone of each wire listed, back to the flops and ports. The table names only what the cell types cannot
  # tell, such as a hand-written Booth tree or a one-hot AND-OR read, and the other cells are classed by type.
  set function_table {
    hic_lane {
      flops_tap_file   {tap_re tap_im}
      flops_delay_line {line_re line_im line_valid shift_out_*}
      flops_state      {tap_select filter_pass update_select update_pass write_select leak_select}
      flops_pipeline   {operand_* product_* sum_re sum_im update_re update_im}
      selects          {read_re read_im loop_read_re loop_read_im x_re x_im leak_re leak_im}
    }
    hic_prefilter {
      flops_delay_line {line_re* line_im*}
      flops_state      {fill clear_pending running index select}
      flops_pipeline   {pair_* coefficient product_* total_* out_*}
      selects          {early_re early_im late_re late_im}
    }
    hic_butterfly {
      flops_pipeline   {top_stage* difference_*_stage1 negate_stage1 product_*_stage2* bank0_result bank1_result}
      multipliers      {product_sum product_carry}
    }
    hic_canceller {
      flops_state      {state $fsm$oldstate* second issue_bin done_bin stage}
      flops_pipeline   {shift estimate received* imaginary_hold scaled corrected_re result_i}
    }
    hic_inversion {
      flops_state      {state $fsm$oldstate* step current primed peak gain_shift}
      flops_pipeline   {point power remainder_* numerator_* quotient_* overflow_*}
    }
    hic_error {
      flops_state      {step $fsm$oldstate* member first last}
      flops_pipeline   {multiplicand multiplier product power_re distance error_re error_im metric_sum metric}
    }
  }

  set flop_stop {$dff,$dffe,$adff,$adffe,$sdff,$sdffe,$sdffce,$aldff,$aldffe,$dffsr,$dffsre,$dlatch,$adlatch}

  set type_classes {
    adders  {$add $sub $neg $alu $lcu $fa $macc $macc_v2 $lt $le $gt $ge}
    selects {$mux $pmux $bmux $demux $shiftx $shift $shl $shr $sshl $sshr}
    tables  {$mem $mem_v2 $memrd $memrd_v2}
  }

  # Module names hold brackets, which a selection would read as a pattern, so each unit is entered with cd.
  set unit_modules {}
  foreach unit [dict keys $function_table] {
    foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
      lappend unit_modules $unit $module
    }
  }

  # coarse, as synth -flatten -booth runs it
  yosys proc
  check
  flatten
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  fsm
  opt
  wreduce
  peepopt
  opt_clean

  # Multipliers leave their units ahead of Booth encoding, so that the Booth rows and their adders stay with
  # them.
  foreach {unit module} $unit_modules {
    yosys cd $module
    setattr -set submod "\"multipliers\"" t:\$mul
    submod
    yosys cd ..
  }

  booth
  alumacc
  share
  opt
  memory -nomap
  opt_clean

  # classes by table, then by type
  # A cell goes to the first class that takes it, and every flop that no register name takes is flops_other.
  file delete -force $::env(REPORTS_DIR)/function_flops_other.txt
  foreach {unit module} $unit_modules {
    yosys cd $module
    select -set claimed w:__none__
    dict for {class names} [dict get $function_table $unit] {
      set terms {}
      foreach name $names {
        if { [string match flops_* $class] } {
          lappend terms w:$name %ci1:+\[Q\] t:\$*dff* %i
        } else {
          lappend terms w:$name %ci*:-$flop_stop c:* %i
        }
      }
      select -set found {*}$terms
      select -set found @found @claimed %d
      setattr -set submod "\"$class\"" @found
      select -set claimed @claimed @found
    }
    dict for {class types} $type_classes {
      set terms {}
      foreach type $types {
        lappend terms t:$type
        if { [llength $terms] > 1 } {
          lappend terms %u
        }
      }
      select -set found {*}$terms @claimed %d
      setattr -set submod "\"$class\"" @found
      select -set claimed @claimed @found
    }
    select -set found t:\$*dff* @claimed %d
    setattr -set submod "\"flops_other\"" @found
    tee -q -a $::env(REPORTS_DIR)/function_flops_other.txt select -list @found %x:+\[Q\] w:* %i
    submod
    yosys cd ..
  }
}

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

# The flow's ABC script maps each module for its own shortest delay. A Booth tree mapped alone then has no
# slack to give back for area, and the butterfly's trees came to more cells than the whole unit, so the split
# maps every module against the clock period instead.
if { $split_functions } {
  set abc_script_file [open $abc_script]
  set abc_steps [read $abc_script_file]
  close $abc_script_file
  if { ![info exists clock_period] } {
    error "synth: no clock period for ABC"
  }
  if { ![regsub -line {^map( .*)?$} $abc_steps "map\\1 -D $clock_period" abc_steps] } {
    error "synth: no map step in the ABC script"
  }
  set abc_target $::env(OBJECTS_DIR)/abc_functions.script
  set abc_target_file [open $abc_target w]
  puts -nonewline $abc_target_file $abc_steps
  close $abc_target_file
  set script_index [lsearch -exact $abc_args -script]
  if { $script_index < 0 } {
    error "synth: the flow gives ABC no script"
  }
  incr script_index
  set abc_args [lreplace $abc_args $script_index $script_index $abc_target]
}
abc {*}$abc_args

# ABC buffers
# The area script buffers every net of high fanout, and the floorplan removes all of those buffers again
# before placement, so they are taken out here and the netlist holds what is placed. The buffers on the
# REVISION tie nets stay, because the floorplan keeps them as well. The first clean-up joins each tie's net to
# ABC's copy of it, so that the selection reaches those buffers.
opt_clean
set buffer_map $::env(OBJECTS_DIR)/buffer_map.v
set map_file [open $buffer_map w]
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  puts $map_file "module $cell (input A, output X);\n  assign X = A;\nendmodule"
}
close $map_file
select -set revision_buffers t:sg13g2_tiehi t:sg13g2_tielo %u %co2 t:sg13g2_buf_* %i
techmap -map $buffer_map t:sg13g2_buf_* t:sg13g2_dlygate* %u @revision_buffers %d
opt_clean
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
