source flow/platform.tcl
set results $::env(RESULTS)

read_db $results/placed.odb
set ::flow_scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*_ASAP7_75t_SL}

# clock tree
# LVT buffers on M5 wires; skew is held under 25 ps so that the port registers stay near the mean
# and the top keeps its share of the 120 ps
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 25
set_propagated_clock [all_clocks]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# repair
repair_timing -setup -repair_tns 100 -skip_vt_swap
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100 -few_cells
# with 5 ps here the tile's ends gave the flat netlist its worst hold (7.7 ps at FF), so the tile keeps 10 ps
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/cts_slack.txt
report_wns -digits 1 >> $results/cts_slack.txt
report_tns -digits 1 >> $results/cts_slack.txt
report_worst_slack -min -digits 1 >> $results/cts_slack.txt
report_clock_skew -corner slow -digits 1 > $results/cts_clock.txt
report_clock_skew -corner fast -digits 1 >> $results/cts_clock.txt
report_clock_latency -corner slow -digits 1 >> $results/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $results/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_drv.txt
report_design_area > $results/cts_area.txt
report_vt_share $results/cts_vt.txt

write_db $results/cts.odb
write_def $results/cts.def
