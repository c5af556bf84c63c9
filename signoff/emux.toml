# ----------------------------------------------------------------------------
# emux.toml : top level sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/emux.limits.toml"
design  = "design.json"

[files]
synth = "build/emux/synth.v"
def   = "build/emux/final.def"
gds   = "build/emux/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/emux.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emux.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# the neighbor's budgets hold in shift mode too
[[timing.port]]
name     = "fab_*"
modes    = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "frame_pulse"
modes    = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name      = "odu*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.5]

# asynchronous reset pins, bounded by a maximum delay in the constraints
[[timing.port]]
name     = "*rst_n"
input_ns = [0.0, 0.0]

# scan pins, 250 ps outside in both modes
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name = "emux_slice"
lef  = "build/emux_slice/views/emux_slice.lef"
gds  = "build/emux_slice/views/emux_slice.gds"
[macro.lib]
slow    = "build/emux_slice/views/emux_slice_slow.lib"
typical = "build/emux_slice/views/emux_slice_typical.lib"
fast    = "build/emux_slice/views/emux_slice_fast.lib"

[[macro]]
name = "emux_ingest"
lef  = "build/emux_ingest/views/emux_ingest.lef"
gds  = "build/emux_ingest/views/emux_ingest.gds"
[macro.lib]
slow    = "build/emux_ingest/views/emux_ingest_slow.lib"
typical = "build/emux_ingest/views/emux_ingest_typical.lib"
fast    = "build/emux_ingest/views/emux_ingest_fast.lib"

# ----------------------------------------------------------------------------
# Memories inside the partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted and released through sync_bit in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfgx.core_request", "u_cfgx.core_busy", "u_cfgx.core_ack",
          "u_rstgen.core_reset_status", "u_rstgen.status_ack", "u_rstgen.core_reset_pending"]
reason = "four-phase request and acknowledge of the configuration transfer and of the core reset status, and the pending core reset for STATUS"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.xfer_addr", "u_apb.xfer_write", "u_apb.xfer_wdata", "u_cfgx.core_rdata"]
reason = "held from before the request rises until it falls, and captured behind clock gates enabled from the synchronized request or acknowledge"
