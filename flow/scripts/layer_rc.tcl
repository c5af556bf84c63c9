# ----------------------------------------------------------------------------
# layer_rc.tcl : resistance of the top's mesh layers
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) once the top's mesh is on them, so they get one here (kohm/um).

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
