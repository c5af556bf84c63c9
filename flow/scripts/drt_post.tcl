# ----------------------------------------------------------------------------
# drt_post.tcl : second detailed routing pass
# ----------------------------------------------------------------------------
# The first pass can stop with a few markers at memory pins, where its
# repairs undo each other. A second call starts from the wires it left and
# clears them; on a clean layout it changes nothing.

detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1
