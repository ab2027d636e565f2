# core clock at the shift rate
create_clock -name core_clk -period 5000.0 [get_ports core_clk]
set_clock_uncertainty -setup 150.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# shift mode
# the reset bypass is held high while the chains shift and capture; scan enable is timed from its
# port, so that both the shift and the capture cycle that follows it are timed at the shift rate
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan
set_input_delay {*}$outside -max 1000.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 1000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# spine interface
set spine_inputs [get_ports {rst op_valid op_data[*] res_ready}]
set spine_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 1000.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 1000.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
