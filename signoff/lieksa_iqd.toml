# ------------------------------------------------------------------------------
# lieksa_iqd.toml     sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = ["signoff/lieksa_iqd.limits.toml", "signoff/lieksa_iqd.sources.toml"]
design  = "design.json"
patience = 3

# axi_clk is clk divided by two in the chip's clock controller, edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/lieksa_iqd.v"
def   = "build/flow/final/lieksa_iqd.def"
gds   = "build/flow/final/lieksa_iqd.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lieksa_iqd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lieksa_iqd_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/iqd_sram_trace_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/iqd_sram_trace_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rpt_data[16]", "rpt_data[17]", "rpt_data[18]", "rpt_data[19]", "rpt_data[20]",
          "rpt_data[21]", "rpt_data[22]", "rpt_data[23]", "rpt_data[24]", "rpt_data[25]",
          "rpt_data[26]"]
reason = "bits 26:16 are 0 in both the region word and the summary word"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each SRAM is taken at 1.5 mW while it is accessed, on top of what the
# workload's activity gives its Liberty view, so the drop is never read low.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_64x256 = 1.5

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "iqd_cluster"
text   = ["default: begin"]
reason = "the state register only ever holds the five codes of its type"

[[coverage.exclude]]
module = "iqd_tile_accum"
text   = ["if (!(pending[!acc_buf] & !released[!acc_buf])) begin"]
reason = "the classifier releases a buffer at most 148 cycles after its swap, and the shortest tile row, the last of a frame, lasts 256 cycles at 512 x 64 (block specification 6.1), so the other buffer is never still pending at a swap; assertion a_swap_free checks it in every simulation"
