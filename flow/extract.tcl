# Extraction of a routed database at the slow and fast corners
# extract_parasitics rewrites the wires that it measures and drops the router's minimum-area patches, so the
# database is extracted by a session of its own. Sign-off times the slow corner with 12% more wire capacitance
# and the fast corner with 12% less, and the copies written here (STEM_slow.spef, STEM_fast.spef) do the same.
proc extract_corners { odb stem } {
  set script [file rootname $stem]_extract.tcl
  set output [open $script w]
  puts $output "read_db $odb"
  puts $output "define_process_corner -ext_model_index 0 X"
  puts $output "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $output "write_spef $stem.spef"
  close $output
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr

  set input [open $stem.spef r]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set output [open ${stem}_$corner.spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $output
  }
  read_corners $stem
}

proc read_corners { stem } {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
