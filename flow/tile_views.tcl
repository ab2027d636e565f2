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

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]

# wires: the sign-off extraction of this corner where it is given (VIEW_SPEF names it with CORNER for
# SS, TT or FF), the router's wires extracted after routing, the placement's estimate before it
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef_corner [dict get {slow SS typical TT fast FF} $corner]
  set spef [string map [list CORNER $spef_corner] $::env(VIEW_SPEF)]
  if {![file exists $spef]} {
    error "no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
} elseif {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${tile_master}_$corner $results/${tile_master}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$tile_master.lef
}
