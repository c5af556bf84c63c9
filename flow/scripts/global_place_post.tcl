# ----------------------------------------------------------------------------
# global_place_post.tcl : scan chains, then the spare islands
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir scan_stitch.tcl]
source [file join $script_dir spare_cells.tcl]
