# ----------------------------------------------------------------------------
# stage_report.tcl : timing and area figures of a stage
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at both, with the derates and uncertainty of
# the constraints. Sourced by the stage hooks, which call stage_report.

proc stage_figure {handle name value} {
  puts $handle [format "%-16s %s" $name $value]
  utl::info FLW 950 "$::env(DESIGN_NAME): $name $value"
}

# Cells with a function: fillers, decaps and taps are left out.
proc stage_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc stage_report {stage} {
  set reports $::env(REPORTS_DIR)
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]

  set summary [open [file join $reports ${stage}_summary.txt] w]
  stage_figure $summary setup_wns_ps [sta::format_time [sta::worst_slack_scene $slow max] 1]
  stage_figure $summary setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]
  stage_figure $summary hold_slow_ps [sta::format_time [sta::worst_slack_scene $slow min] 1]
  stage_figure $summary hold_fast_ps [sta::format_time [sta::worst_slack_scene $fast min] 1]
  stage_figure $summary hold_tns_ps  [sta::format_time [sta::total_negative_slack_cmd min] 1]
  stage_figure $summary cells        [stage_cells]
  stage_figure $summary area_um2     [format %.1f [expr {[rsz::design_area] * 1e12}]]
  stage_figure $summary utilization  [format %.3f [rsz::utilization]]
  close $summary

  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} > [file join $reports ${stage}_setup.txt]
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} > [file join $reports ${stage}_hold.txt]
  report_clock_skew > [file join $reports ${stage}_skew.txt]
  report_check_types -violators -max_slew -max_capacitance -max_fanout \
    > [file join $reports ${stage}_limits.txt]
}
