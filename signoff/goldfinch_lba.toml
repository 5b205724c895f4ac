# -----------------------------------------------------------------------------
# goldfinch_lba.toml: sign-off configuration of the goldfinch_lba level
# -----------------------------------------------------------------------------

include = "signoff/goldfinch_lba.limits.toml"
design  = "design.json"
patience = 4

# The flow's build folder, which make passes on as -D build=...
[vars]
build = "build/goldfinch_lba"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/goldfinch_lba_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/goldfinch_lba_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Power activity
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "activity_start_ns"
to_ns    = "activity_end_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every transfer completes with OKAY, so the error response is never driven"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "registers decode address bits 11 to 0, and a sequential transfer is treated as a non-sequential one"

# ------------------------------------------------------------------------------
# Port budgets in shift mode, set by the project
# ------------------------------------------------------------------------------

# Every port is timed against scan_clk with 40% of its period in shift mode
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
