# ----------------------------------------------------------------------------
# emux_slice.sdc : slice partition constraints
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
  default { error "emux_slice.sdc: unknown mode $mode" }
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

# The bank macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# Each path across the slice edge gets the 970 ps left after setup
# uncertainty, split between the launching side, the top-level wire and the
# receiving side. A top wire of up to 250 um with repeaters gets 300 ps. A top
# station register launches in 150 ps and captures in 150 ps. A partition
# register launches in 250 ps and leaves 420 ps to the receiving partition.
#
#   ports                  path                     launch  wire  receive  delay
#   feed_valid/last/data   ingest -> slice             250   300      420  in  550
#   feed_ready             slice -> ingest             250   300      420  out 720
#   tim_*, cfg_*, rst_n    top station -> slice        150   300      520  in  450
#   cfg_ack, cfg_rdata     slice -> top station        520   300      150  out 450
#   out_*                  slice -> top station        520   300      150  out 450
#   scan_in, scan_en       top pin -> slice            250   300      420  in  550
#   scan_out               slice -> top pin            420   300      250  out 550
#
# Minimum delays are 0. Shift mode keeps the same figures.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# feed link
set_input_delay  {*}$core -max 550 [get_ports {feed_valid feed_last feed_data}]
set_input_delay  {*}$core -min   0 [get_ports {feed_valid feed_last feed_data}]
set_output_delay {*}$core -max 720 [get_ports feed_ready]
set_output_delay {*}$core -min   0 [get_ports feed_ready]

# frame timing
set_input_delay  {*}$core -max 450 [get_ports {tim_word tim_fs tim_mfs tim_row tim_col tim_mfas tim_omfi}]
set_input_delay  {*}$core -min   0 [get_ports {tim_word tim_fs tim_mfs tim_row tim_col tim_mfas tim_omfi}]

# configuration bus
set_input_delay  {*}$core -max 450 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay  {*}$core -min   0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$core -max 450 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$core -min   0 [get_ports {cfg_ack cfg_rdata}]

# registered core reset
set_input_delay  {*}$core -max 450 [get_ports rst_n]
set_input_delay  {*}$core -min   0 [get_ports rst_n]

# lane output
set_output_delay {*}$core -max 450 [get_ports {out_data out_valid out_fs out_mfs}]
set_output_delay {*}$core -min   0 [get_ports {out_data out_valid out_fs out_mfs}]

# scan
set_input_delay  {*}$core -max 550 [get_ports {scan_en test_mode scan_in}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max 550 [get_ports scan_out]
set_output_delay {*}$core -min   0 [get_ports scan_out]
