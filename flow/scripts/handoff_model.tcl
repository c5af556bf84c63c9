# ----------------------------------------------------------------------------
# handoff_model.tcl : the top's Liberty model from its flat layout
# ----------------------------------------------------------------------------
# One corner a session: with more corners loaded, the model of one corner
# could take another's delays.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cells are left out, because the model would count the clock
# port's driver into every arc.
set input [open $::env(MODEL_SDC)]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set sdc [file join $::env(MODEL_WORK) constraints.sdc]
set output [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $output

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The model would carry the clock's source latency otherwise.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(FLAT_TOP) -cell_name $::env(FLAT_TOP) $::env(MODEL_LIBERTY)
