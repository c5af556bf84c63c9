# ----------------------------------------------------------------------------
# cts_post.tcl : memory clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf net of an ungated tree: buffers only between it and the clock net
# that the memory pin was on, so the memory keeps the same clock and polarity.
proc ungated_leaf {net root_name} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    incr seen
  }
  return 0
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# A memory clock pin loads 25 fF, as much as fifty flip-flops, which would
# slow any leaf of the tree that it joined. Each memory gets a tree buffer of
# its own beside its pins instead, driven from the net that feeds the
# nearest leaf buffer of the register tree that grew from its old net, so
# that it is clocked with the flip-flops around it.

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}

set memories {}
set roots {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend memories $inst_name $pin_name
  dict set roots $inst_name $root_name
}

dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  set root_name [dict get $roots $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best NULL
  set best_distance 0
  dict for {name net} $leaves {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![ungated_leaf $net $root_name]} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set feed [$block findNet $root_name]
  if {$best ne "NULL"} {
    set feed [[[[driver_of $best] getInst] findITerm A] getNet]
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $feed
    lappend loads [get_pins $inst_name/$pin_name]
  }
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock -net_name memory_clock
  utl::info FLW 941 [format "cts_post.tcl: %s clock from %s, nearest leaf %.1f um away" \
    $inst_name [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan stitching joins the last flip-flop of a chain straight to its scan
# output port where the tie cell had no port buffer. Every output that is
# not driven by a buffer or an inverter gets one.

set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 943 "cts_post.tcl: $buffered output ports buffered"

# The port buffering before detailed placement can pass an input by: after
# the re-plan, apb_rst_n reached its two synchronizer stages straight from
# the pin. Every input that meets a standard cell other than a buffer, a hold
# buffer or an inverter gets one; partition pins have their own.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name input_buffer -net_name input_net
  incr buffered
}
utl::info FLW 944 "cts_post.tcl: $buffered input ports buffered"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only now. The flow's copy of the constraints is the pre-tree one,
# hence the level's own file again.

set ::clock_tree_built 1
read_sdc $::env(EMUX_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and hold at both corners, hold with the margin of the level's
# settings, then the new buffers are legalized.

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
