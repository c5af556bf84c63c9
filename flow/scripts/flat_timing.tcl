# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its partitions
# ----------------------------------------------------------------------------
# One mode and one corner a session. The mode reaches the SDC as SIGNOFF_MODE.

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------------
# Flat, the mean arrival takes in the partitions' registers too, so the
# reference pins can differ from those of the top's own timing.

set output [open [file join $reports references.tsv] w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "" : [get_full_name [lindex $words $at+1]]}]
  puts $output "$name\t$pin\t[mean_clock_arrival $name]"
}
close $output

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver with no load, such as an adder's spare output, has no wire in the
# SPEF. Only loaded nets without parasitics are listed.

set annotation [file join $reports annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set input [open $annotation]
set lines [split [read $input] "\n"]
close $input

set output [open [file join $reports unannotated.txt] w]
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts $output $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    puts $output $name
  }
}
close $output

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set count $::env(FLAT_PATHS)
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -format summary -digits 3 -no_line_splits > [file join $reports $check.summary]
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -format full -digits 3 -no_line_splits > [file join $reports $check.paths]
  report_worst_slack -$side -digits 3
}
