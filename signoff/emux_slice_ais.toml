# ----------------------------------------------------------------------------
# emux_slice_ais.toml : slice with the AIS ECO, sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/emux_slice.limits.toml", "signoff/emux_slice_ais.frozen.toml"]
design  = "designs/emux_slice_ais.json"

[files]
synth = "build/emux_slice_ais/synth.v"
def   = "build/emux_slice_ais/final.def"
gds   = "build/emux_slice_ais/final.gds"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# The ECO starts from release 1.1's routed slice (emux_slice_ais.frozen.toml).
# The patched synthesis gives the changed registers cones of 418 gates and 2
# new flip-flops; the goals allow as many buffers again, about three nets for
# each added cell, and setup and hold within 50 ps and 2 ps of release 1.1's
# +54.5 ps and +9.7 ps.

[[goal]]
figure = "cells_added"
max    = 840

[[goal]]
figure = "cells_removed"
max    = 420

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2520

[[goal]]
figure = "setup_slack_ns"
min    = 0.0045

[[goal]]
figure = "hold_slack_ns"
min    = 0.0077

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/emux_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emux_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets from the top floorplan, the same in both modes. The constraints
# file derives them.

# drivers and loads as at the top pins
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# feed link from the ingest
[[timing.port]]
name      = "feed_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.72]

# frame timing from a top station
[[timing.port]]
name     = "tim_*"
input_ns = [0.0, 0.45]

# configuration bus to and from a top station
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# registered core reset
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.45]

# lane output to a top station
[[timing.port]]
name      = "out_*"
output_ns = [0.0, 0.45]

# scan, from and to the top pins
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the ingest's tables, reached through the bench at the top
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The clock gates take their test enable from scan_en (design review R11), so
# no logic inside the partition reads test_mode. The port stays, because the
# scan port set is the same at every level.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "scan port kept at every level; the clock gates' test enable is scan_en, so the partition does not read it"
