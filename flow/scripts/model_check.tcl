# ----------------------------------------------------------------------------
# model_check.tcl : port timing of the top, flat or from its model
# ----------------------------------------------------------------------------
# One corner a session. CHECK_SIDE is flat (every level's netlist with its
# SPEF) or model (the top's Liberty model in a wrapper of one instance).

set reports $::env(CHECK_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The clocks of func and the sign-off derates, with no uncertainty and every
# port delay at 0, so that each figure is counted from the clock edge at the
# clock port. No driving cell, as when the model was written.

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]

# Each port is timed in its own clock domain only.
set_false_path -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -to [get_clocks clk]

foreach {pattern direction clock} $::env(CHECK_GROUPS) {
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# Input: setup is the period less the slack of the worst path from the port,
# hold the negated hold slack. Output: the latest and earliest arrival at the
# port. A port without a path is listed as none.

set output [open [file join $reports ports.tsv] w]
foreach {pattern direction clock} $::env(CHECK_GROUPS) {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern -filter "direction == $direction"] {
    set name [get_full_name $port]
    foreach side {max min} {
      if {$direction eq "input"} {
        set path [find_timing_paths -from $port -path_delay $side]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      } else {
        set path [find_timing_paths -to $port -path_delay $side]
        set check [expr {$side eq "max" ? "output_max" : "output_min"}]
      }
      if {[llength $path] == 0} {
        puts $output "$pattern\t$name\t$check\tnone"
        continue
      }
      switch $check {
        setup      { set value [expr {$period - [get_property $path slack]}] }
        hold       { set value [expr {-[get_property $path slack]}] }
        default    { set value [get_property $path arrival] }
      }
      puts $output "$pattern\t$name\t$check\t[format %.3f $value]"
    }
  }
}
close $output
