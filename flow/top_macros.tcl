proc instances_of {masters} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# tiles
# tiles 0 to 7 form the west wing, mirrored so that their bus pins face the spine, and 8 to 15 the
# east wing; in each wing the first four stand in the column next to the spine, south to north
set wing_bottom [snap [expr {($die_height - $wing_height) / 2}] $y_grid]

# a mirrored tile's south pins meet the top's M3 tracks (0.009 um + n 0.036 um) only if its east edge
# lies 0.018 um off that pitch, so the west wing moves by what the tile's width leaves over
set m3_pitch [ord::microns_to_dbu 0.036]
set tile_width_dbu [[[ord::get_db] findMaster $::tile_master] getWidth]
set shift_dbu [expr {(([ord::microns_to_dbu 0.018] - $tile_width_dbu % $m3_pitch) % $m3_pitch + $m3_pitch) % $m3_pitch}]
set mirror_shift [ord::dbu_to_microns $shift_dbu]
set west_outer [expr {$edge_x + $mirror_shift}]
set west_inner [expr {$west_outer + $column_pitch}]
set east_outer [snap_down [expr {$die_width - $edge_x - $tile_width}] $x_grid]
set east_inner [expr {$east_outer - $column_pitch}]
foreach name [instances_of $::tile_master] {
  regexp {(\d+)$} $name -> tile
  set row [expr {$tile % 4}]
  set inner [expr {($tile % 8) < 4}]
  if {$tile < 8} {
    set x [expr {$inner ? $west_inner : $west_outer}]
    set orientation MY
  } else {
    set x [expr {$inner ? $east_inner : $east_outer}]
    set orientation R0
  }
  set y [expr {$wing_bottom + $row * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set spine_west [expr {$west_inner + $tile_width}]
set spine_east $east_inner
set spine_middle [expr {($spine_west + $spine_east) / 2}]

# channel SRAMs
# two rows of five from the north edge. Every SRAM has its pins on its west edge, so SRAMs stand MY
# and R0 about shared pin channels. The low halves of the five pairs (even instances) take the west
# channel and the slot facing the logic column in the north row, the high halves (odd instances)
# the east channel and that slot in the south row: each bit of the read mux then gathers its five
# sources from one channel and the column, and each write data bit goes to one side only
set site 0.054
set pin_step 0.048
# the rows stand two M4 pitches apart: abutted, the lowest pin of each north SRAM (rd_out[0]) lay
# against the obstruction of the SRAM below, which the router reports as a spacing violation
set row_gap [expr {2 * $pin_step}]
set north_row [snap_down [expr {$die_height - $edge_y - $ram_height}] $pin_step]
set south_row [expr {$north_row - $ram_height - $row_gap}]
set slot_a [snap [expr {$spine_west + $channel}] $site]
set slot_b [expr {$slot_a + $ram_width + $channel}]
set slot_e [expr {$slot_b + $ram_width}]
set slot_d [snap_down [expr {$spine_east - $channel - $ram_width}] $site]
set slot_c [expr {$slot_d - $channel - $ram_width}]
set column_west [expr {$slot_e + $ram_width}]
set column_east $slot_c
set slots {
  {a north MY} {c north MY} {b north R0} {d north R0}
  {a south MY} {c south MY} {b south R0} {d south R0}
  {e north MY} {e south MY}
}
foreach name [instances_of fakeram_256x128] slot $slots {
  lassign $slot column row orientation
  place_macro -macro_name $name -location [list [set slot_$column] [set ${row}_row]] -orientation $orientation -exact
}
set top_row [expr {$north_row + $ram_height}]
set pin_channels [list \
  [list [expr {$slot_a + $ram_width}] $south_row $slot_b $top_row] \
  [list [expr {$slot_c + $ram_width}] $south_row $slot_d $top_row]]

# reorder SRAMs
# one row at the south end, centred under the spine; the two halves of each bank's word face each
# other across a pin channel, and the banks stand back to back
lassign [master_size fakeram_256x64] low_width reorder_height
lassign [master_size fakeram7_256x32] high_width
set row_width [expr {2 * $low_width + 2 * $high_width + 2 * $channel}]
set x [snap [expr {$spine_middle - $row_width / 2}] $site]
set y [snap $edge_y $pin_step]
lassign [instances_of fakeram_256x64] low_0 low_1
lassign [instances_of fakeram7_256x32] high_0 high_1
foreach {name width orientation gap} [list $low_0 $low_width MY $channel $high_0 $high_width R0 0 \
  $high_1 $high_width MY $channel $low_1 $low_width R0 0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  if {$gap > 0} {
    lappend pin_channels [list [expr {$x + $width}] $y [expr {$x + $width + $gap}] [expr {$y + $reorder_height}]]
  }
  set x [expr {$x + $width + $gap}]
}

puts [format "spine %.3f to %.3f um, logic column %.3f to %.3f um, SRAM rows %.3f to %.3f um, reorder row %.3f to %.3f um" \
  $spine_west $spine_east $column_west $column_east $south_row $top_row $y [expr {$y + $reorder_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
