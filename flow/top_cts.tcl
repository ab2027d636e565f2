source flow/platform.tcl
source flow/top_clock.tcl
set results $::env(RESULTS)
set_thread_count 8

read_db $results/placed.odb
set ::flow_scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*_ASAP7_75t_SL}

# port buffers, which sign-off asks for on every switching port
buffer_ports -inputs -outputs
detailed_placement

# sram clock pins
# the srams are taken off the clock while the tree is built, so that the tree builder does not give
# them a macro tree of their own, and are hung on the register tree afterwards with a lead that
# eases the 50 ps hold at their inputs
set sram_clocks [lmap inst [sram_instances] {$inst findITerm clk}]
foreach term $sram_clocks {
  $term disconnect
}

# tile clock pins
# where the layout asks for it, the tiles get a tree of their own after the tree builder's
if {[info exists ::env(TILE_CLOCK_TREE)]} {
  source flow/top_tile_clock.tcl
  set tile_clocks [take_tile_clocks]
}

# clock tree
# lvt buffers on M5 wires; the tiles are balanced by the clock tree latency of their views
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 25
if {[info exists ::env(TILE_CLOCK_TREE)]} {
  build_tile_clock_tree $tile_clocks
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
if {[info exists ::env(TILE_CLOCK_TREE)]} {
  balance_top_tree $::env(TILE_CLOCK_LATENCY)
}
# a layout whose channels hold no tree can widen the reach for a feed
set sram_reach [expr {[info exists ::env(SRAM_CLOCK_REACH)] ? $::env(SRAM_CLOCK_REACH) : 80.0}]
hang_srams $sram_clocks 50.0 $sram_reach
detailed_placement

# port budgets follow the tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $results/cts_tree.txt

# scan outputs
# the chains of tiles 2, 6, 10 and 14 end 140 um from their pins on the south edge, which the func
# budget of 305 ps cannot take on the lower layers, so these wires go on M6 and M7
set scan_nets {}
foreach index {0 1 2 3 4 5 6 7} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  while {$net ne "NULL"} {
    lappend scan_nets [string map {[ \\[ ] \\]} [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set_net_routing -layers M6-M7 [get_nets $scan_nets]

# repair
# the spine has room, so speed is priced above area: at the default price the first sizing pass
# traded the multipliers' drive for area and lost 60 ps on them
set_opt_config -area_per_period 10 -close_reachable 1
repair_timing -setup -repair_tns 100 -skip_vt_swap
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100 -few_cells
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/cts_slack.txt
report_wns -digits 1 >> $results/cts_slack.txt
report_tns -digits 1 >> $results/cts_slack.txt
report_worst_slack -min -digits 1 >> $results/cts_slack.txt
report_clock_groups $results/cts_groups.txt
report_clock_skew -corner slow -digits 1 > $results/cts_clock.txt
report_clock_skew -corner fast -digits 1 >> $results/cts_clock.txt
report_clock_skew -corner slow -include_internal_latency -digits 1 >> $results/cts_clock.txt
report_clock_latency -corner slow -include_internal_latency -digits 1 >> $results/cts_clock.txt
report_clock_latency -corner fast -include_internal_latency -digits 1 >> $results/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $results/cts_hold.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $results/cts_ends.txt
report_failing_paths -format tsv -file $results/cts_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_drv.txt
report_design_area > $results/cts_area.txt
report_cell_usage > $results/cts_cells.txt
report_vt_share $results/cts_vt.txt

write_db $results/cts.odb
write_def $results/cts.def
