# ------------------------------------------------------------------
# fec_decoder_shift.sdc
# Scan shift mode constraints of fec_decoder
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Every flip-flop shifts and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# The SRAMs hold still while the chains shift
set_case_analysis 1 [get_ports test_mode]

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
# Every port gets the tester's budget
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set tester_budget 4000

# Read channel, west
set rx_inputs [get_ports {rx_valid rx_data[*] rx_last rx_id[*]}]
set_input_delay  {*}$core_edge -min 0              $rx_inputs
set_input_delay  {*}$core_edge -max $tester_budget $rx_inputs
set_output_delay {*}$core_edge -min 0              [get_ports rx_ready]
set_output_delay {*}$core_edge -max $tester_budget [get_ports rx_ready]

# Sector stream, east
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay  {*}$core_edge -min 0              [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -max $tester_budget [get_ports m_axis_tready]
set_output_delay {*}$core_edge -min 0              $stream_outputs
set_output_delay {*}$core_edge -max $tester_budget $stream_outputs

# Write-path pass-through, north to south
set pass_inputs  [get_ports {wp_in_data[*] wp_in_valid wp_in_side[*]}]
set pass_outputs [get_ports {wp_out_data[*] wp_out_valid wp_out_side[*]}]
set_input_delay  {*}$core_edge -min 0              $pass_inputs
set_input_delay  {*}$core_edge -max $tester_budget $pass_inputs
set_output_delay {*}$core_edge -min 0              $pass_outputs
set_output_delay {*}$core_edge -max $tester_budget $pass_outputs

# Scan chains 0 to 14, south
set core_scan_inputs  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                                  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                                  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -min 0              $core_scan_inputs
set_input_delay  {*}$core_edge -max $tester_budget $core_scan_inputs
set_output_delay {*}$core_edge -min 0              $core_scan_outputs
set_output_delay {*}$core_edge -max $tester_budget $core_scan_outputs

# ------------------------------------------------------------------
# cfg_clk interfaces
# ------------------------------------------------------------------
set config_edge [at_mean_arrival cfg_clk]

# Register port, north
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$config_edge -min 0              $register_inputs
set_input_delay  {*}$config_edge -max $tester_budget $register_inputs
set_output_delay {*}$config_edge -min 0              $register_outputs
set_output_delay {*}$config_edge -max $tester_budget $register_outputs

# Scan chain 15, south
set_input_delay  {*}$config_edge -min 0              [get_ports {scan_in[15]}]
set_input_delay  {*}$config_edge -max $tester_budget [get_ports {scan_in[15]}]
set_output_delay {*}$config_edge -min 0              [get_ports {scan_out[15]}]
set_output_delay {*}$config_edge -max $tester_budget [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------
# Counter values and acknowledges cross from the core to the register
# port through two-stage synchronizers, so only their spread is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold means nothing between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Settings and requests cross from the register port to the core
# through two-stage synchronizers, so only their spread is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold means nothing between unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The reset inputs are asynchronous and enter each domain through a
# synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
