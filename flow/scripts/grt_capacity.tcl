# ----------------------------------------------------------------------------
# grt_capacity.tcl : global route of the routed level's placement, once with
# the platform's derated capacity and once with the full capacity
# ----------------------------------------------------------------------------
# The flow's global route reduces each routing layer's capacity by the
# platform's adjustment. Overflow that only that reduction causes is left to
# the detailed router, which fills all tracks. GRT_ADJUSTMENT sets the
# adjustment on every routing layer, one layer at a time (the range form
# keeps the platform's value); this session reads the database after the
# clock tree, which the flow's global route started from.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set adjustment $::env(GRT_ADJUSTMENT)
set tech [ord::get_db_tech]
set routing 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set name [$layer getName]
  if {$name eq $::env(MIN_ROUTING_LAYER)} { set routing 1 }
  if {$routing} { set_global_routing_layer_adjustment $name $adjustment }
  if {$name eq $::env(MAX_ROUTING_LAYER)} { set routing 0 }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set arguments [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
global_route -allow_congestion {*}$arguments \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_adjust_$adjustment.rpt]
puts "grt_capacity: adjustment $adjustment done"
