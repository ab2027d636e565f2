# clocks at the shift rate
create_clock -name core_clk -period 5000.0 [get_ports core_clk]
set_clock_uncertainty -setup 150.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# shift mode
# the reset bypass is held high while the chains shift and capture; scan enable is timed from its
# port on both shift clocks, so that both the shift and the capture cycle that follows it are timed
# at the shift rate
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% either way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 1000.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1000.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 1000.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 1000.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_outside -max 1000.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 1000.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# functional ports
set core_inputs [get_ports {chan_valid chan_data[*] chan_carrier chan_slot chan_block[*] elem_valid elem_data[*] elem_carrier elem_slot elem_block[*] elem_mod[*] elem_first llr_ready}]
set core_outputs [get_ports {chan_ready elem_ready llr_valid llr_data[*]}]
set_input_delay {*}$core_outside -max 1000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 1000.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set chain_inputs [get_ports {chain_in_* chain_ret_in_*}]
set chain_outputs [get_ports {chain_out_* chain_ret_out_*}]
set_input_delay {*}$reg_outside -max 1000.0 $chain_inputs
set_input_delay {*}$reg_outside -min 0.0 $chain_inputs
set_output_delay {*}$reg_outside -max 1000.0 $chain_outputs
set_output_delay {*}$reg_outside -min 0.0 $chain_outputs

# clock crossings
# the two clocks stay asynchronous while shifting and no chain crosses between them, so functional
# crossings are only bounded to one shift period and carry no hold check
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# asynchronous resets
# the reset pins clear the synchronizers and port flags asynchronously; they are bounded to one
# shift period and the release is taken on a clock edge
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
