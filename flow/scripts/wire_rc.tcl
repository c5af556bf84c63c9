# ----------------------------------------------------------------------------
# wire_rc.tcl : wire resistance and capacitance for estimates
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, a lower-layer figure. The tree
# is routed on M4 and above, so its estimate takes M5 (19 ohm/um).
set_wire_rc -clock -layer M5
