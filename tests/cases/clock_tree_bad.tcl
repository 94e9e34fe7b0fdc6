# Damaged clock tree for clock_tree.tcl: each edit below breaks one limit that the check holds
set clk [get_clocks clk]

# four delay cells ahead of the clock pin of one register, which makes it the latest sink by far
set registers {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" */CLK] {
  if { $clk in [get_property $pin clocks] } {
    lappend registers [get_full_name $pin]
  }
}
set sink [lindex [lsort $registers] 0]
set db_pin [sta::sta_to_db_pin [get_pins $sink]]
lassign [$db_pin getAvgXY] found x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
for { set index 0 } { $index < 4 } { incr index } {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $sink] -location $location \
    -buffer_name clock_damage_$index
}
say "Delay cells added ahead of $sink"

# a clock-path transition limit of 0.05 ns, which every clock gate output exceeds at the slow corner
set_max_transition -clock_path 0.05 $clk
