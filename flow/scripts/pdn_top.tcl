# ----------------------------------------------------------------------------
# pdn_top.tcl : power grid of the top, M1 to M9
# ----------------------------------------------------------------------------
# M8 and M9 form the mesh that the supply points feed, and the M9 straps are
# the top's supply pins. Both layers carry supply only, so their pitch costs
# no signal track: M8 pairs every 5.76 um and M9 pairs every 10.368 um carry
# each partition's current up from its M7 pairs over short runs. At 17.28 and
# 20.736 um the ingest's 60 mA rose through three M8 straps, 14 mA each, and
# the drop read 2.15% (VDD) against 1.7% even with an M7 pair on its centre
# line (signoff-3). M7 strap pairs run over the whole die: over the
# partitions they land on the partitions' M6 supply pins, and between them on
# the top's own M6 straps, which share the partitions' pitch and rows
# (origins on the 8.64 um grid).

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid and mesh
# ----------------------------------------------------------------------------
# The cut pitches of V6 (0.078 um) and V8 (0.114 um) keep pdngen's via arrays
# within the kit's spacing rules, which its default arrays break.

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.184  -offset 1.296
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32   -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.368 -offset 2.592
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.76   -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.368 -offset 5.184
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition gets its own M7 strap pairs, joined to its M6 pins below and
# to the M8 mesh above. A load anywhere on an M6 pin lies at most half a pitch
# from a pair, and its current reaches the pairs on both sides, so the drop
# along the pin is at most I r p / 4 for a pin current I and an M6 pin of r
# ohms a micron. The pitch is sized for 5 mV there, with each partition's
# current at its workload power plus a fifth (specification, section 9.3),
# shared by its M6 pins; the rest of the top's 10.7 mV is left to the mesh.
# pdngen counts the offset from the instance's lower left corner to the first
# strap's centre; the pair's second strap lies 0.672 um further.

set partition_current {emux_slice 0.060 emux_ingest 0.073}
set m6_ohm_um [expr {0.38 / 0.288}]
set pin_budget 0.005
set pair_half 0.336

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] || [info exists pitch_of($name)]} {
    continue
  }
  set pins 0
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        incr pins
      }
    }
  }
  set pin_current [expr {[dict get $partition_current $name] / $pins}]
  set pitch_max [expr {4 * $pin_budget / ($pin_current * $m6_ohm_um)}]
  set pitch [expr {min(10.368, floor($pitch_max / 0.432 + 1e-6) * 0.432)}]
  set pitch_of($name) [format %.3f $pitch]
  set offset [format %.3f [expr {$pitch / 2.0 - $pair_half}]]
  puts "pdn_top: $name, $pins M6 pins a rail, [format %.2f [expr {$pin_current * 1e3}]] mA each,\
        M7 pairs every $pitch_of($name) um (at most [format %.2f $pitch_max]) from $offset um"
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -cells $name \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid partition_$name -layer M7 -width 0.544 -spacing 0.128 -pitch $pitch_of($name) -offset $offset
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$name -layers {M7 M8}
}
