source flow/platform.tcl
source flow/scan.tcl
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design $tile_master

# scan flops
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

set ::flow_scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# outline
# the die is 1.5 times as wide as tall and its core, four rows in from each edge, holds the scan
# netlist at about 68%; the height is a whole number of 1.08 um steps, so that it lies on the rows
# (0.27 um) and 1.5 times it on the sites (0.054 um); it is at least what the west edge's bus pins
# need at one pin per four M4 tracks
set utilization 0.68
set aspect 1.5
set margin 1.08
set row 0.27
set site 0.054
set step 1.08
set bus_pitch [expr {4 * 0.048}]
set bus_pins op_valid
for {set i 0} {$i < [llength [get_ports {op_data[*]}]]} {incr i} {
  lappend bus_pins "op_data\[$i\]"
}
lappend bus_pins res_ready res_valid
for {set i 0} {$i < [llength [get_ports {res_data[*]}]]} {incr i} {
  lappend bus_pins "res_data\[$i\]"
}

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# (aspect h - 2 margin) (h - 2 margin) = core area, solved for the die height h
set core_area [expr {$cell_area / $utilization}]
set b [expr {2 * $margin * ($aspect + 1)}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set least_height [expr {([llength $bus_pins] + 4) * $bus_pitch}]
set die_height [expr {max($die_height, $least_height)}]
set die_height [expr {round($die_height / $step) * $step}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" $cell_area $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# bus pins
# operands and results face the spine on the west edge, in bus order from the south, one pin every
# four M4 tracks
set y [expr {($die_height - ([llength $bus_pins] - 1) * $bus_pitch) / 2}]
set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
foreach pin $bus_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
  set y [expr {$y + $bus_pitch}]
}

# clock, reset and scan pins
# the clock pin stands at the middle of the south edge, so that mirrored copies keep it in place
set south_pins {scan_in[0] scan_out[0] scan_en scan_mode rst core_clk scan_in[1] scan_out[1]}
set spacing 1.08
set x [expr {$die_width / 2 - 5 * $spacing}]
foreach pin $south_pins {
  if {$pin eq "core_clk"} {
    set x [expr {$die_width / 2}]
  }
  set track [expr {0.009 + round(($x - 0.009) / 0.036) * 0.036}]
  place_pin -pin_name $pin -layer M3 -location [list $track 0] -pin_size {0.018 0.3} -force_to_die_boundary
  set x [expr {$x + $spacing}]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
source flow/tile_grid.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
