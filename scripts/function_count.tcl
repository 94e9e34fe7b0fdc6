# Synthesis of the hic block with the largest units split into one module per function

# The steps are those of flow/synth.tcl with hierarchy kept. ABC cannot merge logic across the function
# modules, so a unit's split adds up to somewhat more than its count in make count.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

setattr -set keep 1 t:sg13g2_tiehi t:sg13g2_tielo
memory_collect
memory_map
setattr -set keep 1 t:\$*dff* %x:+\[Q\] t:\$*dff* %d
keep_hierarchy
file delete -force $::env(REPORTS_DIR)/function_flops_other.txt

# function table
# A class named flops_* takes the flops that drive the registers listed. Any other class takes the input cone
# of each wire listed, back to the flops and ports. The table names only what the cell types cannot tell,
# such as a hand-written Booth tree or a one-hot AND-OR read, and the other cells are classed by type.
set function_table {
  hic_lane {
    flops_tap_file   {tap_re tap_im}
    flops_delay_line {line_re line_im line_valid shift_out_*}
    flops_state      {tap_select filter_pass update_select write_select leak_select}
    flops_pipeline   {operand_* product_* sum_re sum_im update_operand_* correlation_* update_re update_im}
    selects          {read_re read_im filter_x_re filter_x_im update_x_re update_x_im leak_re leak_im}
  }
  hic_prefilter {
    flops_delay_line {line_re* line_im*}
    flops_state      {fill clear_pending running index}
    flops_pipeline   {pair_* coefficient product_* total_* out_*}
  }
  hic_butterfly {
    flops_pipeline   {top_stage* difference_*_stage1 negate_stage1 product_*_stage2* bank0_result bank1_result}
    multipliers      {product_sum product_carry}
  }
  hic_canceller {
    flops_state      {state $fsm$oldstate* second issue_bin done_bin stage}
    flops_pipeline   {shift estimate host received partial_* scaled received_part corrected_re result_i}
    multipliers      {reduced_sum reduced_carry}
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

# Multipliers leave their units ahead of Booth encoding, so that the Booth rows and their adders stay with them.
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

# fine stage and mapping, as in flow/synth.tcl
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
setattr -set keep 1 t:\$*dff*
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*

techmap -map $::env(LATCH_MAP_FILE)

clockgate -pos $::env(HIC_CLOCK_GATE) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(HIC_CLOCK_GATE_MIN_FLOPS)

setattr -unset keep t:\$_*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# The flow's ABC script maps each module for its own shortest delay. A Booth tree mapped alone then has no
# slack to give back for area, and the butterfly's trees came to more cells than the whole unit, so every
# module is mapped here against the clock period instead.
set abc_script_file [open $abc_script]
set abc_steps [read $abc_script_file]
close $abc_script_file
if { ![info exists clock_period] || ![regsub -line {^map( .*)?$} $abc_steps "map\\1 -D $clock_period" abc_steps] } {
  error "function_count: no clock period or no map step for ABC"
}
set abc_target $::env(OBJECTS_DIR)/abc_function_count.script
set abc_target_file [open $abc_target w]
puts -nonewline $abc_target_file $abc_steps
close $abc_target_file
set script_index [lsearch -exact $abc_args -script]
if { $script_index < 0 } {
  error "function_count: the flow gives ABC no script"
}
incr script_index
set abc_args [lreplace $abc_args $script_index $script_index $abc_target]
abc {*}$abc_args
splitnets

select -set registers w:* a:keep %i
select -set read @registers %co1 @registers %d %ci1 @registers %i
setattr -unset keep @registers @read %d x:* %d
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
