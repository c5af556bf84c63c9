# ----------------------------------------------------------------------------
# pdn_partition.tcl : power grid of a partition, M1 to M6
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins. Their pitch (4.32 um) divides
# the origin grid of the top (8.64 um), so every copy of a partition puts its
# pins on the same rows of the top's own M6 grid, where the top's M7 strap
# pairs land on them.

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows, M5 straps run north to south and M6
# straps east to west.

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.592 -offset 1.296
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The memories' supply pins are M4 rails, reached from the M5 straps above.

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $memories [$master getName]] < 0} {
    lappend memories [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 1.296
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
