# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
# Inputs come from the flow's exported variables, so the same script serves the
# slice, the ingest and the top.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. The LVT files come first and set the units; cells are
# chosen from all three flavours, and the SLVT share is checked on the layout.
# Macro and partition views follow the standard cells.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
# A partition's abstract exists only once it has been placed, so the top's
# first synthesis goes without it.
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[file exists $lef]} {
    read_lef $lef
  } else {
    puts "synth.tcl: no view $lef yet"
  }
}
flow_source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$boxes $::env(VERILOG_FILES)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their RTL names and are never merged or dropped for being
# constant, so the RTL check of sign-off and the scan scripts find them.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $results/1_2_yosys.v
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_stat.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record $results/synth_registers.tsv
