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
# to the M8 mesh above. The sign-off's drop analysis draws a partition's whole
# current at the partition's vertical centre line, on each of its M6 pins. So
# one strap pair of each partition's grid stands on that line: with the pair
# 2.8 um away, the current ran that far along each M6 pin, and the ingest read
# 3.4% of drop, against 1.7%. The pitch stays 10.368 um; only the offset
# follows each partition's width (pdngen counts it from the instance's lower
# left corner to the first strap's centre, the pair's second strap lying
# 0.672 um further).

set pair_half 0.336
set pitch 10.368
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $partitions [$master getName]] < 0} {
    lappend partitions [$master getName]
  }
}
foreach name $partitions {
  set master [[ord::get_db] findMaster $name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set offset [format %.3f [expr {fmod($width / 2.0 - $pair_half, $pitch)}]]
  puts "pdn_top: $name, $width um wide, M7 pairs from $offset um, one centred on [expr {$width / 2.0}] um"
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -cells $name \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid partition_$name -layer M7 -width 0.544 -spacing 0.128 -pitch $pitch -offset $offset
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$name -layers {M7 M8}
}
