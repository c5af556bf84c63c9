# ----------------------------------------------------------------------------
# pins.tcl : pin placement of every level
# ----------------------------------------------------------------------------
# Sourced right after the die is made. Ports are found by name, bus bits in
# index order; the spans come from the floorplan plan (floorplan.mk). North and
# south pins are on M5, east and west pins on M4, both clear of the grid's
# M6 straps.

set level $::env(DESIGN_NAME)

# The flow sources this file inside a procedure, so the die size that the
# procedures below read is kept in global variables.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::pins_die_w [expr {[$die xMax] / double($dbu)}]
set ::pins_die_h [expr {[$die yMax] / double($dbu)}]

# Bits of a bus, bit 0 first.
proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set port_name [get_name $port]
    regexp {\[(\d+)\]$} $port_name -> index
    lappend bits [list $index $port_name]
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# Point on an edge at a distance along it (west to east, south to north).
proc edge_point {edge along} {
  switch $edge {
    north { return [list $along $::pins_die_h] }
    south { return [list $along 0] }
    west  { return [list 0 $along] }
    east  { return [list $::pins_die_w $along] }
  }
}

proc edge_layer {edge} {
  if {$edge eq "north" || $edge eq "south"} {
    return M5
  }
  return M4
}

proc plan_value {name} {
  return $::env($name)
}

# Centres of count pins spread evenly over a span.
proc span_positions {count start end} {
  set positions {}
  if {$count == 0} {
    return $positions
  }
  set step [expr {($end - $start) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$start + ($index + 0.5) * $step}]
  }
  return $positions
}

# Places ports at given distances along an edge, on the nearest free track.
proc place_at {ports edge positions} {
  foreach port $ports along $positions {
    place_pin -pin_name $port -layer [edge_layer $edge] \
      -location [edge_point $edge $along] -force_to_die_boundary
  }
}

# Spreads ports evenly over a span of an edge, in the given order.
proc place_row {ports edge start end} {
  place_at $ports $edge [span_positions [llength $ports] $start $end]
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# Outputs face the slice's lane, feed, timing and configuration face the
# ingest. The ingest below uses the same order for its feed pins.

proc slice_out_ports {} {
  return [concat [bus out_data] out_valid out_fs out_mfs]
}

proc slice_feed_ports {} {
  return [concat feed_valid feed_last [bus feed_data] feed_ready]
}

proc slice_in_ports {} {
  return [concat tim_word tim_fs tim_mfs [bus tim_row] [bus tim_col] [bus tim_mfas] [bus tim_omfi] \
            cfg_req cfg_we [bus cfg_addr] [bus cfg_wdata] cfg_ack [bus cfg_rdata]]
}

proc slice_ctrl_ports {} {
  return [concat clk rst_n scan_en test_mode [bus scan_in] [bus scan_out]]
}

if {$level eq "emux_slice"} {
  lassign [plan_value EMUX_SLICE_PINS_OUT] edge start end
  place_row [slice_out_ports] $edge $start $end
  lassign [plan_value EMUX_SLICE_PINS_FEED] edge start end
  place_row [slice_feed_ports] $edge $start $end
  lassign [plan_value EMUX_SLICE_PINS_IN] edge start end
  place_row [slice_in_ports] $edge $start $end
  lassign [plan_value EMUX_SLICE_PINS_CTRL] edge start end
  place_row [slice_ctrl_ports] $edge $start $end
}

# ----------------------------------------------------------------------------
# Ingest
# ----------------------------------------------------------------------------
# Feeds 1 and 2 stand right above the feed pins of slices 1 and 2, bit for bit.
# Slice 2 is mirrored, so feed 2 runs east to west.

proc feed_ports {n} {
  return [concat feed${n}_valid feed${n}_last [bus feed${n}_data] feed${n}_ready]
}

if {$level eq "emux_ingest"} {
  lassign [plan_value EMUX_INGEST_PINS_FAB] edge start end
  place_row [concat [bus fab_data] fab_valid] $edge $start $end
  lassign [plan_value EMUX_INGEST_PINS_FEED0] edge start end
  place_row [feed_ports 0] $edge $start $end
  lassign [plan_value EMUX_INGEST_PINS_FEED3] edge start end
  place_row [feed_ports 3] $edge $start $end
  lassign [plan_value EMUX_INGEST_PINS_CFG] edge start end
  place_row [concat cfg_req cfg_we [bus cfg_addr] [bus cfg_wdata] cfg_ack [bus cfg_rdata]] $edge $start $end
  lassign [plan_value EMUX_INGEST_PINS_CTRL] edge start end
  place_row [concat clk rst_n scan_en test_mode [bus scan_in] [bus scan_out]] $edge $start $end

  lassign [plan_value EMUX_SLICE_PINS_FEED] - slice_start slice_end
  lassign [plan_value EMUX_SLICE_DIE_AREA] - - slice_w -
  set ingest_x [lindex [plan_value EMUX_ORIGIN_INGEST] 0]
  set slice1_x [lindex [plan_value EMUX_ORIGIN_SLICE1] 0]
  set slice2_x [lindex [plan_value EMUX_ORIGIN_SLICE2] 0]
  set feed1 {}
  set feed2 {}
  foreach along [span_positions [llength [feed_ports 1]] $slice_start $slice_end] {
    lappend feed1 [expr {$slice1_x + $along - $ingest_x}]
    lappend feed2 [expr {$slice2_x + $slice_w - $along - $ingest_x}]
  }
  place_at [feed_ports 1] south $feed1
  place_at [feed_ports 2] south $feed2
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# North edge, west to east: lane 0, lane 1, frame pulse, fabric bus, lane 2,
# lane 3. Lanes 0 and 1 share the span over slice 0, lanes 2 and 3 the span
# over slice 3, and the fabric bus lies over the ingest. APB is on the west
# edge beside the south-west corner, clocks, resets and scan on the south
# edge, each scan chain under its partition.

proc lane_ports {n} {
  return [concat [bus odu${n}_data] odu${n}_valid odu${n}_fs odu${n}_mfs]
}

if {$level eq "emux"} {
  lassign [plan_value EMUX_SLICE_DIE_AREA] - - slice_w slice_h
  lassign [plan_value EMUX_INGEST_DIE_AREA] - - ingest_w ingest_h
  lassign [plan_value EMUX_CORE_AREA] core_x0 core_y0 core_x1 core_y1
  lassign [plan_value EMUX_ORIGIN_SLICE0] slice0_x slice0_y
  lassign [plan_value EMUX_ORIGIN_SLICE1] slice1_x slice1_y
  lassign [plan_value EMUX_ORIGIN_SLICE2] slice2_x
  lassign [plan_value EMUX_ORIGIN_SLICE3] slice3_x
  lassign [plan_value EMUX_ORIGIN_INGEST] ingest_x

  set slice0_mid [expr {$slice0_x + $slice_w / 2}]
  set slice3_mid [expr {$slice3_x + $slice_w / 2}]
  set ingest_end [expr {$ingest_x + $ingest_w}]
  place_row [lane_ports 0] north $core_x0 $slice0_mid
  place_row [lane_ports 1] north $slice0_mid $ingest_x
  place_row [concat frame_pulse [bus fab_data] fab_valid] north $ingest_x $ingest_end
  place_row [lane_ports 2] north $ingest_end $slice3_mid
  place_row [lane_ports 3] north $slice3_mid $core_x1

  set apb_ports [concat [bus apb_paddr] apb_psel apb_penable apb_pwrite [bus apb_pwdata] \
                   [bus apb_prdata] apb_pready apb_pslverr]
  place_row $apb_ports west $core_y0 $slice0_y

  # Scan pins of a chain group under the partition that holds it.
  proc chain_pins {first last} {
    set pins {}
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $pins
  }
  set quarter [expr {$slice_w / 4}]
  place_row [concat apb_clk apb_rst_n [chain_pins 20 22]] south $core_x0 [expr {$slice0_x + $quarter}]
  foreach slice {0 1 2 3} x [list $slice0_x $slice1_x $slice2_x $slice3_x] {
    set first [expr {4 + 4 * $slice}]
    place_row [chain_pins $first [expr {$first + 3}]] south [expr {$x + $quarter}] [expr {$x + $slice_w - $quarter}]
  }
  place_row [concat clk rst_n scan_en test_mode [chain_pins 0 3]] south \
    [expr {$slice1_x + $slice_w}] $slice2_x
}
