source flow/platform.tcl
set results $::env(RESULTS)

read_db $results/cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*_ASAP7_75t_SL}

# global route
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# repair on global routes
repair_timing -setup -repair_tns 100 -skip_vt_swap
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100 -few_cells
# with 5 ps here the tile's ends gave the flat netlist its worst hold (7.7 ps at FF), so the tile keeps 10 ps
repair_timing -hold -hold_margin 10
detailed_placement
global_route -congestion_iterations 50

# detailed route
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# fill, in both flavours so that each gap takes its neighbours' implant
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def

# reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $results/route_slack.txt
report_wns -digits 1 >> $results/route_slack.txt
report_tns -digits 1 >> $results/route_slack.txt
report_worst_slack -min -digits 1 >> $results/route_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $results/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_drv.txt
report_design_area > $results/route_area.txt
report_vt_share $results/route_vt.txt
