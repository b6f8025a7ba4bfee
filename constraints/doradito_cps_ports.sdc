# Doradito-CPS margins and port budgets

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros twice as much
# The fakeram macros have a typical view only, which is used at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive the inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Load the outputs
# The HBM fabric sits across a channel, the other neighbours abut.
set_load 2 [all_outputs]
set_load 5 [get_ports -filter "direction == output" hbm_*]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# HBM fabric
set hbm_inputs [get_ports -filter "direction == input" hbm_*]
set hbm_outputs [get_ports -filter "direction == output" hbm_*]
set_input_delay {*}$core_clock -max 500 $hbm_inputs
set_input_delay {*}$core_clock -min 0 $hbm_inputs
set_output_delay {*}$core_clock -max 500 $hbm_outputs
set_output_delay {*}$core_clock -min 0 $hbm_outputs

# Bootstrap issue and return
set bootstrap_inputs [get_ports -filter "direction == input" {bsi_* bsr_*}]
set bootstrap_outputs [get_ports -filter "direction == output" {bsi_* bsr_*}]
set_input_delay {*}$core_clock -max 400 $bootstrap_inputs
set_input_delay {*}$core_clock -min 0 $bootstrap_inputs
set_output_delay {*}$core_clock -max 400 $bootstrap_outputs
set_output_delay {*}$core_clock -min 0 $bootstrap_outputs

# Command port
set command_inputs [get_ports -filter "direction == input" cmd_*]
set command_outputs [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core_clock -max 450 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max 450 $command_outputs
set_output_delay {*}$core_clock -min 0 $command_outputs

# AXI4-Lite on axi_clk
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 1000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan chains, the last one on axi_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]

# Bound the asynchronous resets
# rst_n and axi_rst_n are asserted asynchronously and enter two-flop synchronizers. Each is referred to the clock of
# its synchronizer, but only its wire to the first stage is bounded, to half a core cycle, and no hold check applies.
# The input delay names the clock without a reference pin, since a reference pin would add the tree's latency to a
# bound that ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
