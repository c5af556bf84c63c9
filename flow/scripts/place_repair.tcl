# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair before detailed placement
# ----------------------------------------------------------------------------
# Placement leaves setup to the clock tree stage in the stock flow. The paths
# of a partition end at its registers and pins, so they are repaired here
# already, with ideal clocks, and legalized by the detailed placement that
# follows. Hold waits for the tree.

estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 100
