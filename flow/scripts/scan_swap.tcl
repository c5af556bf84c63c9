# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and Vt, and every DFFLQN the
# SDFL, under the same name. The scan enable is joined at once, so placement
# and repair see its load; the scan inputs are stitched after global placement.
#
# The database cannot swap masters whose pins differ, so each flip-flop is
# rebuilt. Timing exceptions on the old pins would be dropped with them, so the
# constraints are written before and read again after.

set block [ord::get_db_block]
set db [ord::get_db]

set saved_sdc [file join $::env(OBJECTS_DIR) scan_swap_before.sdc]
write_sdc -no_timestamp $saved_sdc

set scan_enable [[$block findBTerm scan_en] getNet]

proc rebuild_flop {block inst twin scan_enable} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    rebuild_flop $block $inst $twin $scan_enable
    incr swapped
  }
}

read_sdc $saved_sdc

# Any other register kind would stay out of the chains unseen.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  utl::error FLW 901 "scan_swap.tcl: flip-flops without a scan twin: [lrange $left 0 9]"
}

utl::info FLW 900 "scan_swap.tcl: $swapped flip-flops swapped to scan flip-flops"
report_design_area
