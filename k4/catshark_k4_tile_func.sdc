# core clock
create_clock -name core_clk -period 678.17 [get_ports core_clk]
set_clock_uncertainty -setup 20.34 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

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
# timing views are written without the driver, which the top's own path to the pin already holds
if {![info exists ::flow_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine interface
# the wing stage's register at the spine's edge and up to about 240 um of repeated wire take 360 ps of
# each port path, as the spine's register and 235 um did in catshark
set spine_inputs [get_ports {rst op_valid op_data[*] res_ready}]
set spine_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 360.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 360.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# scan
set scan_inputs [get_ports {scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 360.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 360.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan enable, in layout and the timing views only
# it changes only while the chains shift, 1000 ps after an edge of the shift clock (5000 ps, 150 ps
# of setup uncertainty); shift mode signs these paths off at that period, and here the bound keeps
# the same setup budget against the functional clock, while hold is checked as in shift mode
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$outside -max 1000.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  set_max_delay [expr {5000.0 - 150.0}] -from [get_ports scan_en]
}
