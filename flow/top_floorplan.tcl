source flow/platform.tcl
source flow/scan.tcl
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design $::top_design

# scan flops
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

set ::flow_scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# macro sizes
set block [ord::get_db_block]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $::tile_master] tile_width tile_height
lassign [master_size fakeram_256x128] ram_width ram_height

set logic_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + $area}]
  } elseif {[$master getName] ne $::tile_master} {
    set sram_area [expr {$sram_area + $area}]
  }
}

# hold buffers to come at the SRAM inputs, about five a pin
set hold_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::tile_master} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk"} {
        incr hold_pins
      }
    }
  }
}
lassign [master_size BUFx2_ASAP7_75t_L] buffer_width buffer_height
set hold_area [expr {5 * $hold_pins * $buffer_width * $buffer_height}]

# outline
# x positions keep to 0.108 um (sites and M3 tracks) so that mirrored tiles keep their south pins
# on track, y positions to 2.16 um (rows and M4 tracks) so that tile and SRAM pins meet the top's
# tracks; channels and edge margins are the nearest such steps to 10 um
set channel 10.0
set x_grid 0.108
set y_grid 2.16
set core_inset 2.16
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
set column_pitch [snap [expr {$tile_width + $channel}] $x_grid]
set row_pitch [snap [expr {$tile_height + $channel}] $y_grid]
set column_channel [expr {$column_pitch - $tile_width}]
set row_channel [expr {$row_pitch - $tile_height}]
if {max($column_channel, $row_channel) > 12.0} {
  error "tile channels of $column_channel and $row_channel um exceed 12 um"
}
set edge_x [snap $channel $x_grid]
set edge_y [snap $channel $y_grid]
set wing_width [expr {$column_pitch + $tile_width}]
set wing_height [expr {3 * $row_pitch + $tile_height}]

# the spine holds five SRAMs and two pin channels in a row, a channel against each wing and a logic
# column; the die grows at 2:1 until the column is 36 um wide and the spine's free area holds the
# logic and its hold buffers at 68%
set sram_row_width [expr {5 * $ram_width + 4 * $channel}]
set die_height [expr {2 * $edge_y + $wing_height}]
while 1 {
  set die_width [snap [expr {2 * $die_height}] $x_grid]
  set spine_width [expr {$die_width - 2 * ($edge_x + $wing_width)}]
  set logic_column [expr {$spine_width - $sram_row_width}]
  set spine_free [expr {$spine_width * ($die_height - 2 * $core_inset) - $sram_area}]
  set spine_use [expr {($logic_area + $hold_area) / $spine_free}]
  if {$logic_column >= 36.0 && $spine_use <= 0.68} {
    break
  }
  set die_height [expr {$die_height + $y_grid}]
}
puts [format "tile %.3f x %.3f um, channels %.3f and %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $column_channel $row_channel $die_width $die_height]
puts [format "spine %.3f um wide, logic column %.3f um, logic %.0f um2 and hold buffers %.0f um2 (%d pins) in %.0f um2 free, %.1f%%" \
  $spine_width $logic_column $logic_area $hold_area $hold_pins $spine_free [expr {100.0 * $spine_use}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# tiles and SRAMs
source flow/top_macros.tcl

# pins
source flow/top_pins.tcl

# taps
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# placement blockages
# the wings, the slivers between the wings and the SRAM rows, and the SRAM pair channels take no
# logic in global placement: arithmetic that was placed into the 10 um slivers came back from
# legalization with its repair buffers on the far side of an SRAM. Repair and legalization may still
# use them, and the pair channels keep their room for the SRAM hold buffers after the clock tree
set core_top [expr {$die_height - $core_inset}]
set blocked [list \
  [list $core_inset $core_inset $spine_west $core_top] \
  [list $spine_east $core_inset [expr {$die_width - $core_inset}] $core_top] \
  [list $spine_west $south_row $slot_a $top_row] \
  [list [expr {$slot_d + $ram_width}] $south_row $spine_east $top_row]]
foreach box [concat $blocked $pin_channels] {
  create_blockage -region $box -soft
}

# power grid
source flow/top_grid.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
