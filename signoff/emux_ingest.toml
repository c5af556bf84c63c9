# ----------------------------------------------------------------------------
# emux_ingest.toml : ingest partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/emux_ingest.limits.toml"
design  = "designs/emux_ingest.json"

[files]
synth = "build/emux_ingest/synth.v"
def   = "build/emux_ingest/final.def"
gds   = "build/emux_ingest/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/emux_ingest.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emux_ingest.sdc"]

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

# fabric cell bus from the north pins
[[timing.port]]
name     = "fab_*"
input_ns = [0.0, 0.50]

# feed links to the slices
[[timing.port]]
name      = "feed*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.72]

# configuration bus to and from a top station
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# registered core reset
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.45]

# scan, from and to the top pins
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the slices' banks, reached through the bench at the top
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

# The ingest's only written fields are [14:0] and [31] of FLOW_WRITE and
# FLOW_SELECT (interface specification, ingest registers). The other write
# data bits are reserved.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "reserved write data bits of the ingest registers, which hold no written field"
