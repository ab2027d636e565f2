source flow/platform.tcl
set results $::env(RESULTS)

read_db $results/final.odb
set ::flow_scan_free 1
set ::flow_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name catshark_$corner $results/catshark_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/catshark.lef
}
