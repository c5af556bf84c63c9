# ----------------------------------------------------------------------------
# place_triage.tcl : failing paths by register after placement
# ----------------------------------------------------------------------------
# report_failing_paths is the router's own: it tells for each register whether
# logic, wire or skew takes the time.

report_failing_paths -format tsv -scene slow -max_count 200 \
  -file [file join $::env(REPORTS_DIR) 3_place_failing.tsv]
