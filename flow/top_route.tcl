source flow/platform.tcl
source flow/top_clock.tcl
set results $::env(RESULTS)
set_thread_count 8

read_db $results/cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*_ASAP7_75t_SL}

# global route
set_routing_layers -signal M2-M7 -clock M2-M7
tee -file $results/route_congestion.txt {global_route -congestion_iterations 50 -verbose}
estimate_parasitics -global_routing

# repair on global routes
repair_timing -setup -repair_tns 100 -skip_vt_swap
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100 -few_cells
# hold lost 5 ps from global routes to the flow's extraction and another 4 ps to sign-off's (scan_in[1]
# into the reorder buffer missed by 3.4 ps), so the margin here is 12 ps
repair_timing -hold -hold_margin 12
detailed_placement
tee -file $results/route_congestion.txt {global_route -congestion_iterations 50 -verbose}

# global route figures
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $results/grt_slack.txt
report_wns -digits 1 >> $results/grt_slack.txt
report_tns -digits 1 >> $results/grt_slack.txt
report_worst_slack -min -digits 1 >> $results/grt_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $results/grt_paths.txt
report_failing_paths -format tsv -file $results/grt_failing.tsv
report_clock_groups $results/grt_groups.txt

# detailed routing starts only close to the clock; a wider miss goes back to the clock tree stage
set least_slack -25.0
with_output_to_variable text {report_worst_slack -max -digits 1}
regexp {worst slack max (\S+)} $text -> slack
if {$slack < $least_slack} {
  error "worst setup slack $slack ps on global routes, under $least_slack ps: not routed in detail"
}

# detailed route
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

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

write_db $results/route.odb
write_def $results/route.def

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $results/route_slack.txt
report_wns -digits 1 >> $results/route_slack.txt
report_tns -digits 1 >> $results/route_slack.txt
report_worst_slack -min -digits 1 >> $results/route_slack.txt
report_clock_groups $results/route_groups.txt
report_clock_skew -corner slow -digits 1 > $results/route_clock.txt
report_clock_skew -corner fast -digits 1 >> $results/route_clock.txt
report_clock_skew -corner slow -include_internal_latency -digits 1 >> $results/route_clock.txt
report_clock_latency -corner slow -include_internal_latency -digits 1 >> $results/route_clock.txt
report_clock_latency -corner fast -include_internal_latency -digits 1 >> $results/route_clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $results/route_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $results/route_hold.txt
report_failing_paths -format tsv -file $results/route_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_drv.txt
report_design_area > $results/route_area.txt
report_vt_share $results/route_vt.txt
