source flow/platform.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)

read_db $results/$stage.odb
set ::flow_scan_free 1
set ::flow_views 1
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name catshark_tile_$corner $results/catshark_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/catshark_tile.lef
}
