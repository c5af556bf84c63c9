# ----------------------------------------------------------------------------
# drt_post.tcl : second detailed routing pass
# ----------------------------------------------------------------------------
# The first pass can stop with a few markers at memory pins, where its
# repairs undo each other. A second call starts from the wires it left and
# clears them; on a clean layout it changes nothing.

set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
detailed_route -output_drc $report -verbose 1

# Markers left after that stay through every round of the same call (three
# at the ingest's u_table3 pins after the re-plan). Ripping up the nets they
# name and routing those again cleared them, so do that for a few rounds.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set input [open $report]
  set text [read $input]
  close $input
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  if {$nets eq ""} {
    break
  }
  puts "drt_post: round $round rips up [llength $nets] nets: $nets"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report -verbose 1
}
