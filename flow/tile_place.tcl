source flow/platform.tcl
source flow/scan.tcl
set results $::env(RESULTS)

read_db $results/floorplan.odb
set ::flow_scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# slvt is barred while placement and the first repair size every cell, and freed afterwards for the
# failing paths alone; sized freely it took 30 to 40% of the cells, over the quarter allowed
set_dont_use {*_ASAP7_75t_SL}

# global placement
global_placement -timing_driven -density 0.76

# scan chains
# one clock in the tile, so its flops form two chains of equal length
set flops [lmap cell [get_cells -filter {ref_name =~ SDFH*}] { [ord::get_db_block] findInst [get_full_name $cell] }]
set lengths [stitch_scan_chains $flops {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} 4.0 {}]
puts "scan chains: $lengths"

# port buffers, which sign-off asks for on every switching port
buffer_ports -inputs -outputs

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -skip_vt_swap
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100 -few_cells
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/place_slack.txt
report_wns -digits 1 >> $results/place_slack.txt
report_tns -digits 1 >> $results/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format full -digits 1 > $results/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $results/place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_drv.txt
report_design_area > $results/place_area.txt
report_cell_usage > $results/place_cells.txt
report_vt_share $results/place_vt.txt

write_db $results/placed.odb
write_def $results/placed.def
