# Scan flops in place of plain flops, and every test enable on scan_en
# This runs ahead of the power grid, so that the grid's global connections reach the new cells too.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_equivalent {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan cell has two more pins than the plain one, so odb can't swap the master. Each flop is rebuilt
# under its own name with the same connections.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_equivalent $master_name] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $scan_equivalent $master_name]]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Scan replacement: $replaced flops"

# clock gates
# Gates inferred in synthesis come with the test enable tied low. Each moves to scan_en, and a tie cell
# left without a load is removed.
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(HIC_CLOCK_GATE) } {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if { $old_net == $scan_enable } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}
puts "Clock gates joined to scan_en: $gates"
