# ----------------------------------------------------------------------------
# macros.tcl : macro placement of every level
# ----------------------------------------------------------------------------
# Macros are found by their master and ordered by instance name. Positions
# follow the data flow and the core outline, and place_macro puts each one,
# mirrored ones too, on the routing tracks.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# The M5 track nearest a macro's pin edge must lie 16 nm outside it. With the
# edge closer, the router leaves M4 end-of-line and corner markers at the pins
# against the macro's own rails 48 nm inside the edge, which no pass clears.
proc fix_macro {inst x y orient} {
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set edge  [expr {$orient eq "R0" ? $x - 0.016 : $x + $width + 0.016}]
  set track [expr {round(($edge - 0.012) / 0.048) * 0.048 + 0.012}]
  set x     [expr {round(($x + $track - $edge) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# A row of facing pairs: the first macro of a pair is mirrored (MY), so its
# west-edge pins face east into the access channel between them, and the second
# faces west into it. Pairs stand back to back.
proc place_pairs {insts x y width channel back_gap} {
  set index 0
  foreach inst $insts {
    set pair [expr {$index / 2}]
    set pair_x [expr {$x + $pair * (2 * $width + $channel + $back_gap)}]
    if {$index % 2 == 0} {
      fix_macro $inst $pair_x $y MY
    } else {
      fix_macro $inst [expr {$pair_x + $width + $channel}] $y R0
    }
    incr index
  }
}

set site 0.054
set level $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The four FIFO banks stand on the south edge of the core, flush with it so
# that no short rows are left under them. The logic that feeds and reads them
# lies above and in the access channels.

if {$level eq "emux_slice"} {
  set banks [macros_of fakeram_256x128]
  lassign [master_size fakeram_256x128] width height
  set channel 10.8
  set back_gap 2.16
  set row_w [expr {4 * $width + 2 * $channel + $back_gap}]
  set x [snap [expr {($core_x0 + $core_x1 - $row_w) / 2}] $site]
  place_pairs $banks $x $core_y0 $width $channel $back_gap
}

# ----------------------------------------------------------------------------
# Ingest
# ----------------------------------------------------------------------------
# The four flow tables stand in the middle of the ingest, between the fabric
# bus on the north edge and the feeds on the other three.

if {$level eq "emux_ingest"} {
  set tables [macros_of fakeregfile_128x64]
  lassign [master_size fakeregfile_128x64] width height
  set channel 10.8
  set back_gap 2.16
  set row_w [expr {4 * $width + 2 * $channel + $back_gap}]
  set x [snap [expr {($core_x0 + $core_x1 - $row_w) / 2}] $site]
  set y [snap [expr {($core_y0 + $core_y1 - $height) / 2}] 0.27]
  place_pairs $tables $x $y $width $channel $back_gap

  # The router once reached a table pin by a via from the M5 track 32 nm
  # inside the pin edge, and its M4 landing broke the end-of-line spacing to
  # the table's own metal (signoff-10). M5 is blocked over the pin edge, so
  # every pin is reached on M4 from the channel.
  set m5 [[ord::get_db_tech] findLayer M5]
  set strip [expr {round(0.1 * $dbu)}]
  foreach inst $tables {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $strip}]
    } else {
      set x0 [expr {[$box xMax] - $strip}]
      set x1 [$box xMax]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# Partitions go to the origins of the floorplan plan.

if {$level eq "emux"} {
  foreach master_name {emux_slice emux_ingest} {
    foreach inst [macros_of $master_name] {
      set key EMUX_ORIGIN_[string toupper [string range [$inst getName] 2 end]]
      lassign $::env($key) x y orient
      fix_macro $inst $x $y $orient
    }
  }
}
