# ----------------------------------------------------------------------------
# eco_layout.tcl : functional ECO on a routed database
# ----------------------------------------------------------------------------
# The netlist edits, the placement of the new cells and the routing of the
# touched nets run in one session, because the incremental global router
# follows only the changes made after it starts. A database is written after
# each step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_eco_start.odb 7_0_eco_start.sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
source $::env(ECO_EDITS)

# Every start cell that the ECO takes out or resizes, for the frozen check's
# exceptions
set record [open $::env(ECO_RECORD) w]

proc eco_write {name} {
  global results
  write_db [file join $results $name.odb]
  utl::info FLW 950 "eco_layout.tcl: wrote $name.odb"
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

remove_fillers
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_location [$inst getName] [$inst getLocation]
}
global_route -start_incremental -allow_congestion

# Nets to route again, by name, since repair may remove some of them
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Each cell's master and nets, to find what a repair added, resized or took
# out
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $nets]
  }
  return $cells
}

proc changed_since {block before} {
  global touched record
  set changed {}
  set now [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      if {[dict exists $before $name] && ![string match eco_* $name]} {
        puts $record "resized $name"
      }
      lappend changed $name
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $now $name]} {
      if {![string match eco_* $name]} {
        puts $record "removed $name"
      }
      foreach net [lindex $entry 1] {
        dict set touched $net 1
      }
    }
  }
  return $changed
}

proc iterm_of {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "eco_layout.tcl: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 952 "eco_layout.tcl: no pin $inst_name/$pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------
# Each becomes the scan twin of its synthesized master, on the clock and scan
# enable nets of a sibling register, and enters the sibling's chain just
# ahead of it.

set added_flops {}
foreach entry $eco_flops {
  lassign $entry name master sibling_name
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  set flop [odb::dbInst_create $block $twin $name]
  set sibling [$block findInst $sibling_name]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  set chain_net [[$sibling findITerm SI] getNet]
  set output_net [odb::dbNet_create $block "${name}_QN"]
  [$flop findITerm QN] connect $output_net
  [$flop findITerm SI] connect $chain_net
  [$sibling findITerm SI] disconnect
  [$sibling findITerm SI] connect $output_net
  touch $chain_net
  touch $output_net
  lappend added_flops $flop
}

# ----------------------------------------------------------------------------
# Cone leaves
# ----------------------------------------------------------------------------
# A port's leaf is taken after its input buffers, so that the port's load
# stays as budgeted.

proc after_buffers {net} {
  while 1 {
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set leaf_net [dict create]
foreach entry $eco_leaves {
  lassign $entry handle kind what pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $what]
    if {$bterm eq "NULL"} {
      utl::error FLW 953 "eco_layout.tcl: no port $what"
    }
    set net [after_buffers [$bterm getNet]]
  } else {
    set iterm [iterm_of $block $what $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${what}_$pin"]
      $iterm connect $net
    }
  }
  dict set leaf_net $handle $net
  touch $net
}

# ----------------------------------------------------------------------------
# Cone gates
# ----------------------------------------------------------------------------

set added_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 954 "eco_layout.tcl: no master $master_name"
  }
  lappend added_cells [odb::dbInst_create $block $master $name]
}

set tie_count 0
proc cone_net {block handle} {
  global leaf_net tie_count db
  if {$handle eq "1'b0" || $handle eq "1'b1"} {
    set master [$db findMaster [expr {$handle eq "1'b1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master "eco_tie_$tie_count"]
    set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
    incr tie_count
    [$tie findITerm [expr {$handle eq "1'b1" ? "H" : "L"}]] connect $net
    return $net
  }
  if {![dict exists $leaf_net $handle]} {
    dict set leaf_net $handle [odb::dbNet_create $block $handle]
  }
  return [dict get $leaf_net $handle]
}

foreach entry $eco_pins {
  lassign $entry inst_name pin handle
  set net [cone_net $block $handle]
  [iterm_of $block $inst_name $pin] connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

foreach entry $eco_data {
  lassign $entry name handle
  set iterm [iterm_of $block $name D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $block $handle]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Gates whose outputs no longer reach a pin or a port go, repeatedly, so that
# the old cones leave with their buffers. Registers, macros, clock cells and
# physical cells stay.

proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAP|DECAP|FILL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed_cells 0
set removed_nets 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[is_dead $inst]} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      puts $record "swept [$inst getName]"
      odb::dbInst_destroy $inst
      incr removed_cells
      set changed 1
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
          incr removed_nets
        } else {
          touch $net
        }
      }
    }
  }
}

utl::info FLW 955 "eco_layout.tcl: [llength $added_flops] flip-flops and [llength $added_cells] gates added,\
  $tie_count ties, $removed_cells cells and $removed_nets nets swept"
eco_write 7_1_eco_netlist

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New cells start at the mean of the placed cells they connect to, then the
# legalizer moves only them: every other cell is locked meanwhile.

set new_insts [concat $added_flops $added_cells]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] && [lsearch -exact $new_insts $inst] < 0} {
    lappend new_insts $inst
  }
}

proc neighbour_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed $other_inst]} {
        lassign [dict get $placed $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting $new_insts
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set mean [neighbour_mean $inst $placed]
    if {$mean eq {}} {
      lappend next $inst
    } else {
      dict set placed $inst $mean
    }
  }
  if {[llength $next] == [llength $waiting]} {
    utl::error FLW 956 "eco_layout.tcl: [llength $next] new cells connect to nothing placed"
  }
  set waiting $next
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Synthesis leaves high fanout unbuffered, so the new nets get the flow's
# slew, load and fanout repair and a setup repair before they are routed.
# The other nets met these limits already; a cell that the repairs add or
# resize joins the new ones, and only those are legalized again.
# The repairs may change only the new cells, the nets they touch and the
# cells on those nets; every other cell and net is held.
set held_objects {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_objects $net
  }
}
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [dict exists $new_set [$inst getName]]} {
    continue
  }
  set near 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      set near 1
      break
    }
  }
  if {!$near} {
    $inst setDoNotTouch 1
    lappend held_objects $inst
  }
}

set before [snapshot $block]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup on the placement's estimates. The other cells are locked, so only
# new cells move, and the clock tree is left as it is.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -remap -skip_placing_again -skip_last_gasp
foreach object $held_objects {
  $object setDoNotTouch 0
}
foreach name [changed_since $block $before] {
  dict set new_names $name 1
}
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $new_names $name]} {
    continue
  }
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# A resized start cell that the legalizer had to move
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $start_location $name]
      && [$inst getLocation] ne [dict get $start_location $name]} {
    puts $record "moved $name"
  }
}

set new_insts {}
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
global_connect
utl::info FLW 958 "eco_layout.tcl: [llength $new_insts] cells new or resized after repair"
eco_write 7_2_eco_place

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 957 "eco_layout.tcl: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] \
  -droute_end_iter 64 -verbose 1
eco_write 7_3_eco_route_unfilled

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $record
eco_write 7_3_eco_route
