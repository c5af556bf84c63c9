# ----------------------------------------------------------------------------
# emux.sdc : top level constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. Sign-off sets SIGNOFF_MODE to func or shift. The
# flow reads this file without it and gets the func clocks with scan_en and
# test_mode left free, so that hold repair also sees the scan paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

switch -- $mode {
  func    { set clk_period  1000 }
  flow    { set clk_period  1000 }
  shift   { set clk_period 10000 }
  default { error "emux.sdc: unknown mode $mode" }
}

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 10000       [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk apb_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

# The neighbor's budgets hold in both modes. Scan pins get 250 ps outside, so
# that a partition's scan port sees 550 ps after 300 ps of top wire.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_clk]

# fabric cell bus
set_input_delay  {*}$core -max 400 [get_ports {fab_valid fab_data}]
set_input_delay  {*}$core -min   0 [get_ports {fab_valid fab_data}]

# frame pulse
set_input_delay  {*}$core -max 500 [get_ports frame_pulse]
set_input_delay  {*}$core -min   0 [get_ports frame_pulse]

# ODU4 lanes
set lanes [get_ports {odu*_data odu*_valid odu*_fs odu*_mfs}]
set_output_delay {*}$core -max 450 $lanes
set_output_delay {*}$core -min   0 $lanes

# APB
set apb_in  [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# scan chains 0 to 21 on clk, 22 on apb_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 250 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$core -min   0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]
set_input_delay  {*}$apb  -max 250 [get_ports {scan_in[22]}]
set_input_delay  {*}$apb  -min   0 [get_ports {scan_in[22]}]
set_output_delay {*}$apb  -max 250 [get_ports {scan_out[22]}]
set_output_delay {*}$apb  -min   0 [get_ports {scan_out[22]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The reset pins are asynchronous and enter only sync_bit first stages, which
# synchronize both edges. Each gets a zero input delay in its own domain, so
# that paths start at it, and then a bound of one core period and no hold.
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]
set_input_delay  {*}$apb  -max 0 [get_ports apb_rst_n]
set_input_delay  {*}$apb  -min 0 [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clk and apb_clk are asynchronous. The request, acknowledge and core reset
# status cross through sync_bit pairs, and the address and data beside them
# are held until the synchronized request or acknowledge is seen two cycles
# later. A bound of one core period, rather than clock groups, keeps that
# held data settled before it is used. Hold does not apply between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
