# ----------------------------------------------------------------------------
# eco_image.tcl : picture of the region that an ECO changed
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set names {}
foreach line [split [exec cat $::env(ECO_EDITS)] "\n"] {
  if {[regexp {^\s*\{(eco_\d+) } $line -> name]} {
    lappend names $name
  }
}
# Only the new cells, the macros and the pins stay, without wires, so that
# the picture shows where the ECO's cells went.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match eco_* $name] || [lsearch -exact $names $name] >= 0} {
    continue
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
