# ----------------------------------------------------------------------------
# place_report.tcl : timing and area after detailed placement
# ----------------------------------------------------------------------------
# Slow corner, 5% derates early and late, ideal clocks, the constraints'
# uncertainty. The derates are set here as well as in the constraints, so the
# figures hold whatever file was read.

set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set summary [open [file join $reports 3_place_summary.txt] w]

proc figure {handle name value} {
  puts $handle [format "%-14s %s" $name $value]
  utl::info FLW 920 "place: $name $value"
}

figure $summary setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]
figure $summary setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]
figure $summary hold_wns_ps  [sta::format_time [sta::worst_slack_cmd min] 1]
figure $summary cells        [sta::network_leaf_instance_count]
figure $summary area_um2     [format %.1f [expr {[rsz::design_area] * 1e12}]]
figure $summary utilization  [format %.3f [rsz::utilization]]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format end \
  > [file join $reports 3_place_endpoints.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout net} > [file join $reports 3_place_paths.txt]

if {[info exists ::env(PLACE_TRIAGE_TCL)]} {
  source $::env(PLACE_TRIAGE_TCL)
}
