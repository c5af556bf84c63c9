# ----------------------------------------------------------------------------
# spare_cells.tcl : spare cell islands on a grid over the core
# ----------------------------------------------------------------------------
# Runs after global placement and the scan stitch, so the spares join no
# chain. Detailed placement legalizes them with the other cells.

# The flow sources this inside a procedure; the procedures below share these.
global spare_dbu spare_tie_master spare_reach spare_keep_outs spare_logic spare_registers spare_core_x0 spare_core_y0 spare_core_x1 spare_core_y1

set block [ord::get_db_block]
set db [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

# Island mix: cell, count and the tie that holds its inputs
set island_cells {
  NAND2x1 3 logic
  NOR2x1  3 logic
  INVx2   2 logic
  BUFx2   2 logic
  AOI22x1 1 select
  OAI22x1 1 select
  AO22x1  1 select
  XOR2x1  2 select
  XNOR2x1 2 select
  SDFHx1  2 flops
}
set spare_tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Grid
set pitch_limit 50.0
set spare_reach 35.0
set halo 1.08
set core [$block getCoreArea]
set spare_core_x0 [expr {[$core xMin] / double($spare_dbu)}]
set spare_core_y0 [expr {[$core yMin] / double($spare_dbu)}]
set spare_core_x1 [expr {[$core xMax] / double($spare_dbu)}]
set spare_core_y1 [expr {[$core yMax] / double($spare_dbu)}]
set columns [expr {int(ceil(($spare_core_x1 - $spare_core_x0) / $pitch_limit))}]
set rows [expr {int(ceil(($spare_core_y1 - $spare_core_y0) / $pitch_limit))}]
set pitch_x [expr {($spare_core_x1 - $spare_core_x0) / $columns}]
set pitch_y [expr {($spare_core_y1 - $spare_core_y0) / $rows}]

# ----------------------------------------------------------------------------
# Keep-outs and registers
# ----------------------------------------------------------------------------
# Macros and partitions with their halo. Registers give each spare flip-flop
# the clock of its neighbours. In a partition, a place with no cell within
# an island's reach is dropped.

set spare_keep_outs {}
set spare_logic {}
set spare_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend spare_keep_outs [list \
      [expr {[$box xMin] / double($spare_dbu) - $halo}] [expr {[$box yMin] / double($spare_dbu) - $halo}] \
      [expr {[$box xMax] / double($spare_dbu) + $halo}] [expr {[$box yMax] / double($spare_dbu) + $halo}]]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
  lappend spare_logic [list $x $y]
  if {[string match SDF* [$master getName]]} {
    lappend spare_registers [list $x $y $inst]
  }
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc spare_blocked {x y} {
  foreach box $::spare_keep_outs {
    if {[spare_inside $x $y $box]} {
      return 1
    }
  }
  return [expr {$x < $::spare_core_x0 + 2 || $x > $::spare_core_x1 - 2 || $y < $::spare_core_y0 + 2 || $y > $::spare_core_y1 - 2}]
}

# A place over a keep-out moves beside it, past any keep-out that abuts. In
# a partition it splits into two islands on opposite sides, because the
# nearest side alone left cells on the far side beyond an island's reach; at
# the top the nearest side serves.
proc spare_step_out {x y side} {
  for {set step 0} {$step < 16} {incr step} {
    set box {}
    foreach candidate $::spare_keep_outs {
      if {[spare_inside $x $y $candidate]} {
        set box $candidate
      }
    }
    if {$box eq {}} {
      break
    }
    lassign $box x0 y0 x1 y1
    switch $side {
      w {set x [expr {$x0 - 2}]}
      e {set x [expr {$x1 + 2}]}
      s {set y [expr {$y0 - 2}]}
      n {set y [expr {$y1 + 2}]}
    }
  }
  if {[spare_blocked $x $y]} {
    return {}
  }
  return [list 0 $side $x $y]
}

proc spare_free_places {x y split} {
  if {![spare_blocked $x $y]} {
    return [list [list $x $y {}]]
  }
  set free {}
  foreach side {w e s n} {
    set entry [spare_step_out $x $y $side]
    if {$entry ne {}} {
      lassign $entry - name cx cy
      lappend free [list [expr {hypot($cx - $x, $cy - $y)}] $name $cx $cy]
    }
  }
  if {$free eq {}} {
    return {}
  }
  set free [lsort -real -index 0 $free]
  lassign [lindex $free 0] distance name cx cy
  set places [list [list $cx $cy $name]]
  set opposite [dict get {w e e w s n n s} $name]
  foreach entry $free {
    if {$split && [lindex $entry 1] eq $opposite} {
      lappend places [list [lindex $entry 2] [lindex $entry 3] $opposite]
    }
  }
  return $places
}

proc spare_near_logic {x y} {
  foreach point $::spare_logic {
    lassign $point lx ly
    if {hypot($lx - $x, $ly - $y) <= $::spare_reach} {
      return 1
    }
  }
  return 0
}

# The clock port behind a register's clock pin, through gates and buffers.
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

proc spare_nearest_clock {x y} {
  set best NULL
  set best_distance 1e9
  foreach register $::spare_registers {
    lassign $register rx ry inst
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set port [spare_clock_port [$inst findITerm CLK]]
      if {$port ne "NULL"} {
        set best $port
        set best_distance $distance
      }
    }
  }
  return $best
}

# Each island's first flip-flop takes the root clock of its neighbours. At
# the top, whose configuration corner holds both domains, the second one is
# on clk whatever the neighbours are.
proc spare_island_clock {block neighbours index} {
  if {$index == 1 && [$block findBTerm apb_clk] ne "NULL"} {
    return [$block findBTerm clk]
  }
  return $neighbours
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

proc spare_place_cell {inst x y} {
  $inst setLocation [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]
  $inst setPlacementStatus PLACED
}

proc spare_tie_net {block name x y} {
  set tie [odb::dbInst_create $block $::spare_tie_master $name]
  spare_place_cell $tie $x $y
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm L] connect $net
  return $net
}

set report [open [file join $::env(REPORTS_DIR) spare_cells.txt] w]
puts $report [format "%-16s %9s %9s %9s %9s  %s" island grid_x grid_y x y clock]
set islands 0
set spare_cells 0
set placed {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {$spare_core_x0 + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$spare_core_y0 + ($row + 0.5) * $pitch_y}]
    # The top's repair buffers arrive after this step and fill the channels,
    # so at the top every place that finds a free spot is kept.
    if {$level ne "emux" && ![spare_near_logic $grid_x $grid_y]} {
      continue
    }
    set places [spare_free_places $grid_x $grid_y [expr {$level ne "emux"}]]
    if {$places eq {}} {
      utl::warn FLW 951 "spare_cells.tcl: no free place near ($grid_x, $grid_y)"
      continue
    }
    foreach place $places {
      lassign $place x y side
      # At the top, moved places crowd the channels: one island per half pitch
      set crowded 0
      foreach other $placed {
        if {$level eq "emux" && hypot([lindex $other 0] - $x, [lindex $other 1] - $y) < $pitch_limit / 2} {
          set crowded 1
        }
      }
      if {$crowded} {
        continue
      }
      lappend placed [list $x $y]
      set island "spare_c${column}_r${row}[expr {$side eq {} ? {} : "_$side"}]"
      set clock_bterm [spare_nearest_clock $x $y]
      if {$clock_bterm eq "NULL"} {
        utl::error FLW 952 "spare_cells.tcl: no clock for island $island"
      }

      # Three rows of cells around the place, each input on a tie net
      set ties {}
      foreach group {logic select flops} {
        dict set ties $group [spare_tie_net $block "${island}_tie_$group" $x [expr {$y + 0.27 * [llength $ties]}]]
      }
      set offset 0.0
      foreach {kind count group} $island_cells {
        set master [$db findMaster ${kind}_ASAP7_75t_L]
        for {set index 0} {$index < $count} {incr index} {
          set name "${island}_[string tolower $kind]_$index"
          set inst [odb::dbInst_create $block $master $name]
          set cell_y [expr {$y + 0.27 * (int($offset / 4.0) % 3) - 0.27}]
          spare_place_cell $inst [expr {$x + fmod($offset, 4.0) - 2.0}] $cell_y
          set offset [expr {$offset + [$master getWidth] / double($spare_dbu) + 0.054}]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
              continue
            }
            if {$group eq "flops" && [$mterm getName] eq "CLK"} {
              $iterm connect [[spare_island_clock $block $clock_bterm $index] getNet]
            } else {
              $iterm connect [dict get $ties $group]
            }
          }
          # The tree builder must reach the flip-flops, so only gates are held.
          if {$group ne "flops"} {
            $inst setDoNotTouch 1
          }
          incr spare_cells
        }
      }
      dict for {group net} $ties {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
          }
        }
        $net setDoNotTouch 1
        incr spare_cells
      }
      incr islands
      puts $report [format "%-16s %9.3f %9.3f %9.3f %9.3f  %s" $island $grid_x $grid_y $x $y [$clock_bterm getName]]
    }
  }
}
close $report
global_connect
utl::info FLW 950 "spare_cells.tcl: $islands islands, $spare_cells cells, grid $columns x $rows at [format %.2f $pitch_x] x [format %.2f $pitch_y] um"
