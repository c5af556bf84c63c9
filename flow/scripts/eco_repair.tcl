# ----------------------------------------------------------------------------
# eco_repair.tcl : setup and hold repair of a routed ECO database
# ----------------------------------------------------------------------------
# Timing is read on the extracted layout. Repair then works only on paths that
# miss by more than the margins below, resized and new cells alone are
# legalized, and only their nets are routed again. Without a miss the
# database passes unchanged, so the same stage serves as the flow's fix for a
# last violation.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_eco_route.odb 7_0_eco_start.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]

proc extract {} {
  global results
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $results 7_4_eco_repair.spef]
  read_spef [file join $results 7_4_eco_repair.spef]
}

proc report_round {label} {
  global reports
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 960 "eco_repair.tcl: $label setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  report_checks -path_delay max -group_path_count 5 -format end > [file join $reports eco_${label}_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -format end > [file join $reports eco_${label}_hold.rpt]
  return [list $setup $hold]
}

extract
lassign [report_round before] setup hold

# Margins in ps: the sign-off run reads within a few ps of this session
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 2}]

if {$setup >= $setup_margin && $hold >= $hold_margin} {
  utl::info FLW 961 "eco_repair.tcl: no path misses its margin, the database passes unchanged"
  write_db [file join $results 7_4_eco_repair.odb]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing

# Only cells of failing paths change, none moves, no buffer is taken out and
# the clock tree stays.
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells -remap -skip_cell_moves -skip_buffer_removal \
    -skip_placing_again -skip_last_gasp
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Cells that repair added or resized; every other cell is locked while the
# legalizer places them.
set record [open $::env(ECO_RECORD) w]
set changed {}
set locked {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $masters $name] && ![string match eco_* $name]} {
      puts $record "resized $name"
    }
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name master} $masters {
  if {![dict exists $present $name] && ![string match eco_* $name]} {
    puts $record "removed $name"
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
    puts $record "moved $name"
  }
}
close $record

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "eco_repair.tcl: [llength $changed] cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc [file join $reports eco_repair_drc.rpt] -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract
report_round after
write_db [file join $results 7_4_eco_repair.odb]
