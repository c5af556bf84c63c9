# ----------------------------------------------------------------------------
# synth_structures.tcl : cell counts per module of one level
# ----------------------------------------------------------------------------
# Statistics only, never a hand-off netlist. Every module keeps the ports of
# its text and is built where it stands with the timing of the whole level, so
# synth_stat.txt counts cells by module. Totals come out slightly above the
# flat run of synth.tcl because no logic crosses a module border.
#
#   make LEVEL=emux_slice THREADS=4 BUILD_DIR=$PWD/build/structures \
#        SYNTH_SCRIPT_FILE=$PWD/tools/synth_structures.tcl synth

set_keep_hierarchy -all -in_place
source [file join [file dirname [info script]] synth.tcl]
