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
# Reset crossings
# ------------------------------------------------------------------------------

# The three resets are asynchronous inputs (Goldfinch-LBA specification,
# section 9). Each enters a reset_sync chain in clock_reset, which asserts at
# once and releases in step with its domain's clock; rst_core_n also clears
# the clk_half and clk_fab chains and the flops of the chains' outputs.
# The entries hold in func; in shift mode the command searches nothing but
# the scan chains.

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["core_rst_n", "fab_rst_n", "half_rst_n", "u_clock_reset.u_core_reset.stage1", "u_clock_reset.u_fab_reset.stage1", "u_clock_reset.u_half_reset.stage1"]
modes  = ["func"]
reason = "asynchronous block reset into the reset_sync chains of clk_core, clk_half and clk_fab"

[[crossing]]
scheme = "reset"
from   = ["rst_half_n"]
to     = ["u_clock_reset.u_half_reset.stage1"]
modes  = ["func"]
reason = "asynchronous tile-port reset into its clk_half reset_sync chain"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_clock_reset.u_fab_reset.stage1"]
modes  = ["func"]
reason = "asynchronous AHB-Lite reset into its clk_fab reset_sync chain"

# ------------------------------------------------------------------------------
# Hand-off views, committed under views/ by make views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/goldfinch_lba_*.lib"
built     = "$build/views/goldfinch_lba_*.lib"

[[rebuilt]]
committed = "views/goldfinch_lba.lef"
built     = "$build/views/goldfinch_lba.lef"

[[rebuilt]]
committed = "views/goldfinch_lba_pins.txt"
built     = "$build/views/goldfinch_lba_pins.txt"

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
what   = "constant_output"
names  = ["tile_gnt_flit[2]", "tile_gnt_flit[3]", "tile_gnt_flit[20]", "tile_gnt_flit[21]", "tile_gnt_flit[22]", "tile_gnt_flit[23]", "tile_gnt_flit[24]", "tile_gnt_flit[25]", "tile_gnt_flit[26]", "tile_gnt_flit[27]", "tile_gnt_flit[28]", "tile_gnt_flit[29]", "tile_gnt_flit[30]", "tile_gnt_flit[31]"]
reason = "grant flit bits 31:20 are reserved and sent as 0, and the status field holds only DONE (4'h1) or RETRY (4'h2), so its bits 3:2 stay 0 (port and register guide, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["host_h2d_req_opcode[0]", "host_h2d_req_opcode[1]", "host_h2d_req_opcode[2]"]
reason = "SnpData and SnpCur are handled as SnpInv, so the snoop opcode is not decoded (specification, section 5.1; port and register guide, section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["tile_req_flit[19]", "tile_req_flit[20]", "tile_req_flit[21]", "tile_req_flit[22]", "tile_req_flit[23]"]
reason = "request flit bits 23:19 are reserved and ignored (port and register guide, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "registers decode address bits 11 to 0, and a sequential transfer is treated as a non-sequential one"

# ------------------------------------------------------------------------------
# Port budgets of the test ports, set by the project
# ------------------------------------------------------------------------------

# Every port is timed against scan_clk with 40% of its period in shift mode
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# In func mode scan_en is held at 0 and the chains carry no data, but the scan
# ports keep the clk_core budget that the functional SDC gives them: half of
# the period each way.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
