# ----------------------------------------------------------------------------
# emux_ingest.sdc : ingest partition constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. Sign-off sets SIGNOFF_MODE to func or shift. The
# flow reads this file without it and gets the func clock with scan_en and
# test_mode left free, so that hold repair also sees the scan paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

switch -- $mode {
  func    { set clk_period  1000 }
  flow    { set clk_period  1000 }
  shift   { set clk_period 10000 }
  default { error "emux_ingest.sdc: unknown mode $mode" }
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The flow table macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # func: scan shift and test mode are off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$mode eq "shift"} {
  # shift: every flop shifts, clock gates are open
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

if {$mode eq "flow"} {
  # Both sign-off modes hold scan_en and test_mode constant, so no path
  # starts at them there. Cut them here too, or the flow repairs paths that
  # no mode has; the chains behind them keep their hold repair.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each path across the ingest edge gets the 970 ps left after setup
# uncertainty, split between the launching side, the top-level wire and the
# receiving side. A top wire of up to 250 um with repeaters gets 300 ps. A top
# station register launches in 150 ps and captures in 150 ps. A partition
# register launches in 250 ps and leaves 420 ps to the receiving partition.
# The fabric bus comes from pins right above the ingest, so its top wire and
# pin buffer get 100 ps after the 400 ps outside.
#
#   ports                  path                     launch  wire  receive  delay
#   fab_valid, fab_data    pin -> ingest               400   100      470  in  500
#   feedN_valid/last/data  ingest -> slice             250   300      420  out 720
#   feedN_ready            slice -> ingest             250   300      420  in  550
#   cfg_*, rst_n           top station -> ingest       150   300      520  in  450
#   cfg_ack, cfg_rdata     ingest -> top station       520   300      150  out 450
#   scan_in, scan_en       top pin -> ingest           250   300      420  in  550
#   scan_out               ingest -> top pin           420   300      250  out 550
#
# Minimum delays are 0. Shift mode keeps the same figures.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# fabric cell bus
set_input_delay  {*}$core -max 500 [get_ports {fab_valid fab_data}]
set_input_delay  {*}$core -min   0 [get_ports {fab_valid fab_data}]

# feed links
set feed_out [get_ports {feed*_valid feed*_last feed*_data}]
set_output_delay {*}$core -max 720 $feed_out
set_output_delay {*}$core -min   0 $feed_out
set_input_delay  {*}$core -max 550 [get_ports feed*_ready]
set_input_delay  {*}$core -min   0 [get_ports feed*_ready]

# configuration bus
set_input_delay  {*}$core -max 450 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay  {*}$core -min   0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$core -max 450 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$core -min   0 [get_ports {cfg_ack cfg_rdata}]

# registered core reset
set_input_delay  {*}$core -max 450 [get_ports rst_n]
set_input_delay  {*}$core -min   0 [get_ports rst_n]

# scan
set_input_delay  {*}$core -max 550 [get_ports {scan_en test_mode scan_in}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max 550 [get_ports scan_out]
set_output_delay {*}$core -min   0 [get_ports scan_out]
