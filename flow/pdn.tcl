# Power grid of the hic block
# TopMetal2 belongs to the chip grid, so the block stops at TopMetal1, whose straps are also its supply pins.

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, TopMetal1 straps across the core and over the macros
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supplies are upright Metal4 bars: VDD! mostly over the 39 um periphery at the pin edge, VDDARRAY!
# over the array and VSS! across the whole height. Metal5 stripes cross them and carry them up to the
# TopMetal1 straps. A 12.6 um pitch puts several stripes of each net over the periphery and at least one
# over the 19 um array of the snapshot macro, and leaves ten Metal5 tracks between stripes for signals.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
