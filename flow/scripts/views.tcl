# ----------------------------------------------------------------------------
# views.tcl : routed level LEF and timing view of one corner
# ----------------------------------------------------------------------------
# Run once for each corner, each in a session of its own: with both corners
# loaded the fast view would take the slow clock-to-output. The driving cells
# are left out of the constraints, because the timing model would count the
# clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set input [open [file join $results 6_final.sdc]]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set output [open [file join $results 6_final_views.sdc] w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $output

load_design 6_final.odb 6_final_views.sdc
set_propagated_clock [all_clocks]
read_spef [file join $results 6_final.spef]

# The model would carry the clock's source latency otherwise.
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
file mkdir $views
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner [file join $views $::env(DESIGN_NAME)_$corner.lib]
write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
