source flow/platform.tcl
source flow/top_clock.tcl
set results $::env(RESULTS)

read_db $results/final.odb
set ::flow_scan_free 1
set ::flow_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]

# wires: the sign-off extraction of the final top (VIEW_SPEF, with CORNER for SS, TT or FF)
if {![info exists ::env(VIEW_SPEF)] || $::env(VIEW_SPEF) eq ""} {
  error "VIEW_SPEF names no sign-off parasitics"
}
set spef [string map [list CORNER [dict get {slow SS typical TT fast FF} $corner]] $::env(VIEW_SPEF)]
if {![file exists $spef]} {
  error "no sign-off parasitics at $spef"
}
read_spef -corner $corner $spef

# sram clock pins
# the clock tree arcs count every clocked macro pin, a tile's together with the tree of its own view.
# The srams are fed ahead of the flip-flops for hold at their inputs, so the clock is stopped at their
# pins, and the arcs give the latency to the flip-flops, which the integrating design balances. No port
# path starts or ends at an sram, so the other arcs do not change.
set latency_file $results/views_latency_$corner.txt
report_clock_latency -include_internal_latency -digits 2 > $latency_file
set sram_clocks [lmap inst [sram_instances] {get_pins [$inst getName]/clk}]
set_sense -type clock -stop_propagation $sram_clocks
report_clock_latency -include_internal_latency -digits 2 >> $latency_file

write_timing_model -corner $corner -library_name ${::top_design}_$corner $results/${::top_design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::top_design.lef
}
