# ----------------------------------------------------------------------------
# flat_ir.tcl : static drop of the top grid with partition sinks
# ----------------------------------------------------------------------------

set reports $::env(FLAT_REPORTS)
file mkdir $reports

read_db $::env(FLAT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Resistance and supplies
# ----------------------------------------------------------------------------
# The kit's sheet and cut resistances replace whatever the flow left in the
# database, as in the partitions' own drop analysis.

foreach {layer ohms} $::env(FLAT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

set output [open [file join $reports rails.tsv] w]
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$net getName] -voltage $::env(FLAT_VOLTS)
      puts $output "[$net getName]\t$::env(FLAT_VOLTS)"
    }
    GROUND {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
      puts $output "[$net getName]\t0"
    }
  }
}
close $output

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------
# The table's names carry no escapes, the database's do.

set powers [dict create]
set input [open $::env(FLAT_POWERS)]
foreach line [split [read $input] "\n"] {
  lassign [split $line "\t"] name watts
  if {$name ne ""} {
    dict set powers $name $watts
  }
}
close $input

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr matched
  }
}
set output [open [file join $reports powers.txt] w]
puts $output "$matched [dict size $powers]"
close $output

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
# The solver feeds a net at all of its pins, so they must lie on one layer,
# the highest, where the partitions' own runs feed theirs. The network goes
# out as a deck too, because the voltage file holds one node of each
# partition and the deck holds all of its pin nodes.

foreach rail $::env(FLAT_RAILS) {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "no supply net $rail"
  }
  set levels {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  if {[llength $levels] == 0} {
    error "$rail has no supply pins to feed it"
  }
  if {[tcl::mathfunc::min {*}$levels] != [tcl::mathfunc::max {*}$levels]} {
    error "$rail has pins below its highest pin layer"
  }

  analyze_power_grid -net $rail -voltage_file [file join $reports $rail.voltage.csv] \
    -error_file [file join $reports $rail.errors]
  write_pg_spice -net $rail [file join $reports $rail.sp]
}
