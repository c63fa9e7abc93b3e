# ------------------------------------------------------------------------------
# lieksa_iqd_shift.sdc     scan shift constraints
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock ports run at 100 MHz from the tester during shift.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en carries no case analysis here. It is timed as an input with the shift
# budget to the SE pin of every scan flop and the test enable of every clock
# gate, and the gates pass the clock to the registers behind them. At 100 MHz
# both the D and the SI paths of each flop are timed.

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

# Chain 15 holds the axi_clk registers, chains 0 to 14 the core registers.
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                           s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
                           scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[15]}]
set core_inputs [get_ports {rst_n scan_en pix_valid pix_data[*] pix_sof pix_eol pix_eof pix_cam[*]
                            rpt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pix_ready rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                             scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14]}]

set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set_input_delay  {*}$axi_edge  -max 2000 $axi_inputs
set_input_delay  {*}$axi_edge  -min 0    $axi_inputs
set_output_delay {*}$axi_edge  -max 2000 $axi_outputs
set_output_delay {*}$axi_edge  -min 0    $axi_outputs
