# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------
# Runs after global placement. The scan flip-flops of each clock domain are
# cut into columns of equal length, one chain each; a chain climbs the west
# half of its column and comes back down the east half, so it starts and ends
# near the scan pins on the south edge. SDFH has only QN, so each stage
# inverts.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

# Chains of each clock domain, by scan port index.
if {$level eq "emux"} {
  set chains {clk {20 21} apb_clk {22}}
} else {
  set chains {clk {0 1 2 3}}
}

proc is_buffer {master_name} {
  return [expr {[string match BUF* $master_name] || [string match HB* $master_name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master_name] || [string match INV* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine through rows of 4.32 um, upward or downward.
proc serpentine {entries upward} {
  set banded {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(floor($y / 4.32))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend banded [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -command compare_band $banded] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc compare_band {a b} {
  set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$by_band != 0} {
    return $by_band
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

# The net that a scan input port reaches, behind its port buffer.
proc scan_in_net {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$index"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[incr ::scan_new_nets]"]
    $iterm connect $net
  }
  return $net
}

# The scan output port is tied low in the RTL: its tie cell (behind the port
# buffer, if any) gives way to the chain's last stage.
proc join_scan_out {block index net} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# The scan output's buffer stands at its pin and is kept from repair. The
# next level's wire from the pin then sees a strong driver: a chain's last
# stage may lie far inside the block, and repair judges the port against its
# budget's small load only, so it once left 100 um of wire to the pin.
proc pin_buffer {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    set master [[ord::get_db] findMaster $::scan_port_buffer]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    set pin_net [odb::dbNet_create $block "scan_out_pin_$index"]
    $bterm disconnect
    $bterm connect $pin_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $pin_net
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max([$pin xMin] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# A chain must not end on the first stage of a synchronizer (sync_bit).
proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Collect and stitch
# ----------------------------------------------------------------------------

set ::scan_new_nets 0
set ::scan_port_buffer BUFx4_ASAP7_75t_L
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set domain [clock_root [$inst findITerm CLK]]
    dict lappend flops $domain [concat [list $inst] [location $inst]]
  }
}
foreach domain [dict keys $flops] {
  if {![dict exists $chains $domain]} {
    utl::error FLW 910 "scan_stitch.tcl: scan flip-flops on clock '$domain', which has no chain"
  }
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report [format "%-6s %-8s %8s  %s" chain domain length "first / last"]
dict for {domain indexes} $chains {
  if {![dict exists $flops $domain]} {
    utl::error FLW 911 "scan_stitch.tcl: no scan flip-flops on clock $domain"
  }
  set members [lsort -real -index 1 [dict get $flops $domain]]
  set count [llength $members]
  set chain_count [llength $indexes]
  set position 0
  foreach index $indexes {
    set size [expr {($count - $position) / ($chain_count - [lsearch $indexes $index])}]
    set column [lrange $members $position [expr {$position + $size - 1}]]
    incr position $size
    set half [expr {$size / 2}]
    set order [concat [serpentine [lrange $column 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $column $half end] 0]]
    if {[first_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set net [scan_in_net $block $index]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    join_scan_out $block $index $net
    pin_buffer $block $index
    puts $report [format "%-6s %-8s %8d  %s / %s" $index $domain [llength $order] \
                   [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
utl::info FLW 912 "scan_stitch.tcl: chains written to [file join $::env(REPORTS_DIR) scan_chains.txt]"
