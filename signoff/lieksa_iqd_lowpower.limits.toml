# ------------------------------------------------------------------------------
# lieksa_iqd_lowpower.limits.toml     sign-off limits of stepping B
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size is about 84,000 cells; synthesis may hold 1.5 times this figure,
# which puts the ceiling at twice the plan.
cells = 112000

# ------------------------------------------------------------------------------
# Static IR drop and metal stack
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# AXI4-Lite clock, clk divided by two
[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.428
uncertainty_ns = [0.008, 0.020]

# Core clock at SS, 0.63 V, 100 C
[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

# Scan shift from the tester
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# AXI4-Lite slave and its reset, on axi_clk
[[timing.port]]
name      = ["s_axi_*", "axi_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.78]
output_ns = [0.0, 0.71]

# Interrupt, from the register block on axi_clk
[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 0.71]

# Pixel stream from the adjacent ISP
[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 0.29]

# Region reports to the safety monitor
[[timing.port]]
name      = ["rpt_*"]
modes     = ["func"]
output_ns = [0.0, 0.32]

# Every other port in functional mode, on clk
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.29]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One pixel group per cycle, sustained, in the workload run
[[goal]]
figure = "bench_groups_per_kcycle"
min    = 1000

# Tile update, accumulator read to history write-back, at the 8 cycles of
# release 1.1, since the stepping keeps every latency (bound 10)
[[goal]]
figure = "bench_tile_update_cycles"
max    = 8

# The slot of release 1.1: die of 319.626 x 214.650 um
[[goal]]
figure = "die_area_um2"
max    = 68610

# Power on the workload at TT, at least 6.5 mW below release 1.1's 125.48 mW
[[goal]]
figure = "power_mw"
max    = 119.0

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

# Each SRAM is taken at 1.5 mW on top of its Liberty power, over the window of
# the sustained workload run
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_64x256 = 1.5
