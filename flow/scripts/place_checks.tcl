# ----------------------------------------------------------------------------
# place_checks.tcl : constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Runs on the global placement, whose
# cells are not legal yet: the supply check legalizes a copy in memory first.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
set report [open [file join $reports $::env(CHECK_STAGE)_checks.txt] w]

proc verdict {name count detail} {
  upvar report report failures failures
  set result [expr {$count == 0 ? "pass" : "fail"}]
  puts $report [format "%-24s %-4s %6d  %s" $name $result $count $detail]
  if {$count > 0} {
    lappend failures $name
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The level's own file is read again into a log, where every name that finds
# nothing and every exception left empty shows.

set sdc_log [file join $reports $::env(CHECK_STAGE)_sdc.log]
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
check_setup -unconstrained_endpoints -verbose
log_end

# The flow cuts the paths from scan_en, so the scan enable pins (SE) of the
# scan flip-flops and clock gates are left out of the count. Both sign-off
# modes hold scan_en constant, where those pins are no endpoints either.
set input [open $sdc_log]
set unmatched {}
set unconstrained 0
set scan_enables 0
foreach line [split [read $input] "\n"] {
  if {[regexp {STA-036[3-9]|STA-0473|not found|does nothing} $line]} {
    lappend unmatched [string trim $line]
  }
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match */SE $pin]} {
      incr scan_enables
    } else {
      incr unconstrained
    }
  }
}
close $input
verdict unmatched_constraints [llength $unmatched] [lrange $unmatched 0 2]
verdict unconstrained_ends $unconstrained "$scan_enables scan enable pins aside, see $sdc_log"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed, inside the core, clear of the others, and on the
# manufacturing grid.

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict illegal_macros [llength $illegal] [lrange $illegal 0 2]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on a supply net of its kind, and once the cells are
# legal the grid reaches every one of them.

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [llength $loose] [lrange $loose 0 2]

detailed_placement
set grid_faults {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend grid_faults "$net: $message"
  }
}
verdict supply_grid [llength $grid_faults] $grid_faults

close $report
puts [exec cat [file join $reports $::env(CHECK_STAGE)_checks.txt]]
if {[llength $failures] > 0} {
  utl::error FLW 930 "place_checks.tcl: failed: $failures"
}
