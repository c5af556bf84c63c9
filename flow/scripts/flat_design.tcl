# ----------------------------------------------------------------------------
# flat_design.tcl : links the top with its partitions' netlists and SPEF
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The SPEF goes in ahead of the SDC, because the SDC's port budgets measure
# the clock arrival at the registers when it is read. A design linked from a
# Liberty model alone has none.
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
  foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}

# The memories have a typical view only, which serves every corner, so their
# delays get 10% each way. The partitions' SDCs set this, the top's can't.
foreach cell $::env(FLAT_TYPICAL_CELLS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$cell]
}
