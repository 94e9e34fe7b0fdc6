# REVISION tie cells
# The tie fanout repair would replace these with ties of its own names, and a metal revision needs them where
# they are, so they are kept out of every repair.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_regs.g_revision\\\[*\\\].g_tie.u_tie} [$inst getName]] } {
    lappend revision_ties $inst
  }
}
if { [llength $revision_ties] != 24 } {
  utl::error FLW 901 "found [llength $revision_ties] REVISION tie cells, expected 24"
}
foreach tie $revision_ties {
  $tie setDoNotTouch 1
  foreach iterm [$tie getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm isOutputSignal] } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
