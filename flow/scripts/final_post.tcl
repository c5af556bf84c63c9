# ----------------------------------------------------------------------------
# final_post.tcl : extracted figures of the routed level
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the same SPEF serves both
# corners. It is read for each corner on its own, as sign-off reads it.

source [file join [file dirname [info script]] stage_report.tcl]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}
stage_report 6_final
report_power -scene slow > [file join $::env(REPORTS_DIR) 6_final_power.txt]
