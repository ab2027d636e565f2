# clocks
create_clock -name core_clk -period 678.17 [get_ports core_clk]
set_clock_uncertainty -setup 20.34 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name reg_clk -period 4069.02 [get_ports reg_clk]
set_clock_uncertainty -setup 122.07 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# functional mode
# scan shift is off and the reset bypass closed in functional operation. Layout and the timing views
# (flow_scan_free) leave both pins free, so that the shift paths get hold repair; the reset bypass
# is static in every mode and is not timed, while scan enable is timed below with shift mode's budget
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  set_false_path -from [get_ports scan_mode]
}

# port drive and load
set_load 5.0 [all_outputs]
# timing views are written without the driver, which the integrating design's own path to the pin
# already holds
if {![info exists ::flow_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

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

# north edge: channel estimates and resource elements
set north_inputs [get_ports {chan_valid chan_data[*] chan_carrier chan_slot chan_block[*] elem_valid elem_data[*] elem_carrier elem_slot elem_block[*] elem_mod[*] elem_first}]
set north_outputs [get_ports {chan_ready elem_ready}]
set_input_delay {*}$core_outside -max 305.0 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max 305.0 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# south edge: llr words
set_input_delay {*}$core_outside -max 270.0 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max 270.0 [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {llr_valid llr_data[*]}]

# west and east edges: register chain
set chain_inputs [get_ports {chain_in_* chain_ret_in_*}]
set chain_outputs [get_ports {chain_out_* chain_ret_out_*}]
set_input_delay {*}$reg_outside -max 1420.0 $chain_inputs
set_input_delay {*}$reg_outside -min 0.0 $chain_inputs
set_output_delay {*}$reg_outside -max 1420.0 $chain_outputs
set_output_delay {*}$reg_outside -min 0.0 $chain_outputs

# scan, on the clock of each chain
set core_scan_inputs [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 305.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 305.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 1420.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 1420.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]

# clock crossings
# core and register clocks are asynchronous: every crossing goes through a two-stage synchronizer or
# is data held stable by a synchronized handshake, so it is bounded to one core period without
# latency and carries no hold check
set_max_delay 678.17 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 678.17 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# asynchronous resets
# both reset pins clear their synchronizers and port flags asynchronously; the bound keeps the
# assertion within one core period of the pin and the release is taken on a clock edge.
# The timing views (flow_views) leave the bound and the hold exception out, so that their reset arcs
# are the synchronizers' own recovery and removal checks, against which the integrating design times
# the release from its reset tree
if {![info exists ::flow_views]} {
  set_max_delay 678.17 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# scan enable, in layout and the timing views only
# it changes only while the chains shift, 1000 ps after an edge of either shift clock (5000 ps,
# 150 ps of setup uncertainty); shift mode signs these paths off at that period, and here the bound
# keeps the same setup budget against the functional clocks, while hold is checked as in shift mode
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core_outside -max 1000.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$reg_outside -max 1000.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]
  set_max_delay [expr {5000.0 - 150.0}] -from [get_ports scan_en]
}
