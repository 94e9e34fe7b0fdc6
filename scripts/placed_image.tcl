# Picture of the placed block for the documents
# The grid's straps would hide the cells, so this session drops them before drawing and saves nothing.
read_db $::env(HIC_CHECK_ODB)
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 640 $::env(HIC_IMAGE)
