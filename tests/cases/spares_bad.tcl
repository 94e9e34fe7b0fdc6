# Damaged spares for check_spares: one spare moved by ten sites and another removed
set block [ord::get_db_block]

set moved [$block findInst spare_0_mux2_1]
set removed [$block findInst spare_1_nand2_1]
if { $moved eq "NULL" || $removed eq "NULL" } {
  error "spare_0_mux2_1 or spare_1_nand2_1 is not in the layout"
}

lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + [ord::microns_to_dbu 4.8] }] $y
$moved setPlacementStatus FIRM
puts "Spare moved: [$moved getName]"

# dont_touch on the cell and its tie net would refuse the removal, and is restored on the net after it.
puts "Spare removed: [$removed getName]"
set tie_nets {}
foreach iterm [$removed getITerms] {
  if { [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] } {
    lappend tie_nets [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
  }
}
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
foreach net $tie_nets {
  $net setDoNotTouch 1
}
