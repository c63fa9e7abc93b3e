# ------------------------------------------------------------------------------
# lieksa_iqd_eco1.toml     sign-off configuration of functional ECO 1
# ------------------------------------------------------------------------------

include = ["signoff/lieksa_iqd.limits.toml", "signoff/lieksa_iqd.sources.toml"]
design  = "build/eco1/design.json"
patience = 3

# axi_clk is clk divided by two in the chip's clock controller, edges aligned
related_clocks = [["clk", "axi_clk"]]

# The patched RTL synthesized, and the layout of the ECO stage on the final
# database of release 1.0
[files]
synth = "build/eco1/synth/lieksa_iqd.v"
def   = "build/eco1/final/lieksa_iqd.def"
gds   = "build/eco1/final/lieksa_iqd.gds"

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

# ------------------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------------------

# The start is the final DEF of 1.0, which sign-off reads; the ECO stage reads
# the database of the same layout.
[frozen]
start  = "build/flow/final/lieksa_iqd.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_105128_", "_105129_"]
reason = "the two gates of the loss flag's 1.0 cone that drive nothing after the change are removed"

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# The 1.0 rule of the loss flag, planted in the patched copy, must fail the
# bench case that checks the summaries after a dropped one.
[[fault]]
patch = "tests/cases/eco1_loss_rule_1_0.patch"
fails = "bench:run/test=loss_next"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# The patched cone of the loss flag has 10 gates besides its inverters and
# buffers on register outputs. No more can be added, whatever the layout
# shares with it.
[[goal]]
figure = "cells_added"
max    = 10

# The fanout-free part of the 1.0 cone is two gates.
[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Only the nets on a pin of an added or removed cell are routed again, 29 on
# the netlist of 1.0.
[[goal]]
figure = "nets_rerouted"
max    = 29
