# ------------------------------------------------------------------------------
# lieksa_iqd_1g5_func.sdc     functional mode constraints of the 1.5 GHz grade
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 1.5 GHz at SS
create_clock -name clk -period 666 [get_ports clk]

# AXI4-Lite clock. Both ports come from one root in the clock controller, with
# rising edges aligned on every second core edge, so the crossings between the
# two domains stay timed as synchronous paths.
create_clock -name axi_clk -period 1332 -waveform {0 666} [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Crossings between the two clocks. The chip may leave up to 40 ps of skew
# between the clk and axi_clk ports, in either direction and at each corner,
# which block timing cannot see. An inter-clock uncertainty replaces the
# clocks' own on these paths, so each line carries the specified uncertainty
# plus that allowance.
set port_skew_allowance 40
set_clock_uncertainty -from clk     -to axi_clk -setup [expr {20 + $port_skew_allowance}]
set_clock_uncertainty -from clk     -to axi_clk -hold  [expr {8 + $port_skew_allowance}]
set_clock_uncertainty -from axi_clk -to clk     -setup [expr {20 + $port_skew_allowance}]
set_clock_uncertainty -from axi_clk -to clk     -hold  [expr {8 + $port_skew_allowance}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable low, so the scan flops capture D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

# Pixel stream, west edge
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof pix_cam[*]}]
set_input_delay  {*}$core_edge -max 290 $pixel_inputs
set_input_delay  {*}$core_edge -min 0   $pixel_inputs
set_output_delay {*}$core_edge -max 320 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0   [get_ports pix_ready]

# Region reports, east edge
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -max 320 $report_outputs
set_output_delay {*}$core_edge -min 0   $report_outputs
set_input_delay  {*}$core_edge -max 290 [get_ports rpt_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports rpt_ready]

# AXI4-Lite slave, its reset and the interrupt, east edge
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                           s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max 780 $axi_inputs
set_input_delay  {*}$axi_edge -min 0   $axi_inputs
set_output_delay {*}$axi_edge -max 710 $axi_outputs
set_output_delay {*}$axi_edge -min 0   $axi_outputs
set_output_delay {*}$axi_edge -max 710 [get_ports irq]
set_output_delay {*}$axi_edge -min 0   [get_ports irq]

# Core reset and scan ports
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -max 290 $other_inputs
set_input_delay  {*}$core_edge -min 0   $other_inputs
set_output_delay {*}$core_edge -max 320 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out[*]]
