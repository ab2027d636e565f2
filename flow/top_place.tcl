source flow/platform.tcl
source flow/scan.tcl
set results $::env(RESULTS)

read_db $results/floorplan.odb
set ::flow_scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# slvt is barred while placement and the first repair size every cell, and freed afterwards for the
# failing paths alone
set_dont_use {*_ASAP7_75t_SL}

# wing stages, where the design has them
if {[info exists ::env(WING_STAGES)]} {
  source flow/top_clock.tcl
  source flow/top_stages.tcl
  wing_stage_regions
  element_head_region
}

# global placement
global_placement -timing_driven -density 0.65

# scan chains
source flow/top_scan.tcl

# repair and legalization
# setup repair works on a legal placement, so that buffers it adds along long nets are not moved
# away from them afterwards
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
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
report_worst_slack -min -digits 1 >> $results/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $results/place_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $results/place_ends.txt
report_failing_paths -format tsv -file $results/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_drv.txt
report_design_area > $results/place_area.txt
report_cell_usage > $results/place_cells.txt
report_vt_share $results/place_vt.txt

write_db $results/placed.odb
write_def $results/placed.def

# congestion
# a trial global route of the placed design, which stays out of the database; its parasitics give a
# second reading of setup
tee -file $results/place_congestion.txt {global_route -allow_congestion -verbose}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $results/place_route_slack.txt
report_tns -digits 1 >> $results/place_route_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $results/place_route_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $results/place_route_ends.txt
report_failing_paths -format tsv -file $results/place_route_failing.tsv
