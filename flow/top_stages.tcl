# wing stages
# the registers of each wing's stage are held by a region to the spine's band between its wing, the SRAM
# rows and the logic column, where the tile buses leave the wing; global placement places them within it.
# Placed freely they stayed near the logic column and left 295 to 385 um to tile 7, and moved one by one to
# the channel at the spine's edge they were legalized up to 70 um away, and repair chased them with
# buffer chains through the SRAM pin channels
proc wing_stage_regions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set halo 1.08

  # wing edges, and the channel SRAM rows with the logic column between their groups
  set west_edge 0.0
  set east_edge 1e9
  foreach inst [tile_instances] {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] < $die_middle} {
      set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
    } else {
      set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
    }
  }
  set rows_bottom 1e9
  set column_west 0.0
  set column_east 1e9
  set band_bottom 0.0
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set rows_bottom [expr {min($rows_bottom, [ord::dbu_to_microns [$box yMin]])}]
      if {$x1 < $die_middle} {
        set column_west [expr {max($column_west, $x1)}]
      } else {
        set column_east [expr {min($column_east, $x0)}]
      }
    } else {
      set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
    }
  }

  set boxes [dict create \
    west [list [expr {$west_edge + $halo}] [expr {$band_bottom + $halo}] [expr {$column_west - $halo}] [expr {$rows_bottom - $halo}]] \
    east [list [expr {$column_east + $halo}] [expr {$band_bottom + $halo}] [expr {$east_edge - $halo}] [expr {$rows_bottom - $halo}]]]
  dict for {wing box} $boxes {
    set region [odb::dbRegion_create $block ${wing}_stage]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
      [ord::microns_to_dbu $y1]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match u_${wing}_stage.* [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    puts [format "region %s_stage: %d cells in %.3f %.3f to %.3f %.3f um" $wing $members $x0 $y0 $x1 $y1]
  }

  # the nets at the tiles' bus pins cross the tiles, which block M1 to M5, so they are planned on M6 and M7
  # and estimated there
  set bus_nets {}
  foreach inst [tile_instances] {
    foreach term [$inst getITerms] {
      if {[regexp {^(op|res)_} [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
        lappend bus_nets [string map {[ \\[ ] \\]} [[$term getNet] getName]]
      }
    }
  }
  set bus_nets [lsort -unique $bus_nets]
  set_net_routing -layers M6-M7 [get_nets $bus_nets]
  puts "bus nets on M6 and M7: [llength $bus_nets]"
}
