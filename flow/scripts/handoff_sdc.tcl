# ----------------------------------------------------------------------------
# handoff_sdc.tcl : a level's constraints of one mode, written out
# ----------------------------------------------------------------------------
# The mode reaches the constraints as SIGNOFF_MODE. Their port budgets count
# from the mean clock arrival at the registers, so the routed database and
# its SPEF are read first, as in sign-off, and the written file names the
# register clock pin that stands for that arrival.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

set ::clock_tree_built 1
foreach file $::env(HANDOFF_CONSTRAINTS) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc $::env(HANDOFF_SDC)
