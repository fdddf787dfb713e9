# ------------------------------------------------------------------
# fec_decoder_func_1g2.sdc
# Functional mode constraints of the 1.2 GHz grade
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# 1.2 GHz grade. The port budgets below are the neighbours' delays and
# stay those of the 1.0 GHz build.
create_clock -name clk     -period 833.3 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Flip-flops capture their functional data
set_case_analysis 0 [get_ports scan_en]
# The SRAMs read and write
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------
# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Read channel, west
set rx_inputs [get_ports {rx_valid rx_data[*] rx_last rx_id[*]}]
set_input_delay  {*}$core_edge -min   0 $rx_inputs
set_input_delay  {*}$core_edge -max 400 $rx_inputs
set_output_delay {*}$core_edge -min   0 [get_ports rx_ready]
set_output_delay {*}$core_edge -max 400 [get_ports rx_ready]

# Sector stream, east
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay  {*}$core_edge -min   0 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -max 450 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -min   0 $stream_outputs
set_output_delay {*}$core_edge -max 450 $stream_outputs

# Write-path pass-through, north to south
set pass_inputs  [get_ports {wp_in_data[*] wp_in_valid wp_in_side[*]}]
set pass_outputs [get_ports {wp_out_data[*] wp_out_valid wp_out_side[*]}]
set_input_delay  {*}$core_edge -min   0 $pass_inputs
set_input_delay  {*}$core_edge -max 550 $pass_inputs
set_output_delay {*}$core_edge -min   0 $pass_outputs
set_output_delay {*}$core_edge -max 550 $pass_outputs

# ------------------------------------------------------------------
# cfg_clk interfaces
# ------------------------------------------------------------------
set config_edge [at_mean_arrival cfg_clk]

# Register port, north
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$config_edge -min    0 $register_inputs
set_input_delay  {*}$config_edge -max 1600 $register_inputs
set_output_delay {*}$config_edge -min    0 $register_outputs
set_output_delay {*}$config_edge -max 1600 $register_outputs

# ------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------
# Counter values and acknowledges cross from the core to the register
# port through two-stage synchronizers, so only their spread is bounded.
# The bound is one period of the faster clock, so that a held value
# settles within one receiving cycle on either side.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold means nothing between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Settings and requests cross from the register port to the core
# through two-stage synchronizers, so only their spread is bounded, by
# one receiving period
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold means nothing between unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The reset inputs are asynchronous and enter each domain through a
# synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The scan inputs carry no data in functional mode and have no budget
# there, so only their paths are bounded. Shift mode times them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check where no data is carried
set_false_path -hold -from [get_ports {scan_in[*]}]
# The same for the scan outputs
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check where no data is carried
set_false_path -hold -to [get_ports {scan_out[*]}]
