# ----------------------------------------------------------------------------
# grt_post.tcl : figures after global routing and its repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
estimate_parasitics -global_routing
stage_report 5_1_grt
