source flow/platform.tcl

# the view's own session: the database, the view's constraints and the view's wires (the sign-off
# extraction where VIEW_SPEF names it, else the placement's estimate)
read_db $::env(TIMING_ODB)
set ::flow_scan_free 1
set ::flow_views 1
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set corner [lindex $corners 0]
  read_spef -corner $corner [string map [list CORNER [dict get {slow SS typical TT fast FF} $corner]] $::env(VIEW_SPEF)]
} else {
  estimate_parasitics -placement
}

set ::timing_loaded 1
source scripts/model_check.tcl
