# wing stages
# the registers of each wing's stage are held by regions in the channel between the wing and the spine:
# a tile's result, valid and ready registers halfway in height between its row and the band under the SRAM
# rows where collect stands, and each copy of the operand registers, which feeds the tiles of two rows, at
# the middle of those rows. Placed freely they stayed near the logic column and left 295 to 385 um to tile 7, moved one by one
# to planned points they were legalized up to 70 um away, and held in the band they left 300 um to tile 7
# the row of the tiles that a register drives, through the inverters and buffers on its output
proc driven_row {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set queue [list [$output getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load eq $inst || ![$term isInputSignal]} {
        continue
      }
      if {[[$load getMaster] getName] eq $::tile_master} {
        regexp {(\d+)$} [$load getName] -> tile
        return [expr {$tile % 4}]
      }
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  error "[$inst getName] drives no tile"
}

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
  set sram_west 1e9
  set sram_east 0.0
  set box_half 15.0
  set operand_half 8.0
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set sram_west [expr {min($sram_west, $x0)}]
    set sram_east [expr {max($sram_east, $x1)}]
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

  # the height of each row's bus pins, and the channels at the spine's edges
  set pins {}
  foreach inst [tile_instances] {
    set box [$inst getBBox]
    regexp {(\d+)$} [$inst getName] -> tile
    set row_y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    dict set pins $tile $row_y
  }
  set band_middle [expr {($band_bottom + $rows_bottom) / 2}]
  set spans {}
  foreach row {0 1 2 3} {
    set row_y [dict get $pins $row]
    lappend spans [expr {($row_y + $band_middle) / 2}]
  }
  set strips [dict create west [list [expr {$west_edge + $halo}] [expr {$sram_west - $halo}]] \
    east [list [expr {$sram_east + $halo}] [expr {$east_edge - $halo}]]]

  # boxes, each centred on its aim where the neighbours leave room, swept from the south: a row's results
  # halfway between the row and the band, an operand copy at the middle of the two rows that it feeds
  set aims {}
  foreach row {0 1 2 3} {
    lappend aims [list row$row [lindex $spans $row] $box_half]
  }
  lappend aims [list operand0 [expr {([dict get $pins 0] + [dict get $pins 1]) / 2}] $operand_half]
  lappend aims [list operand1 [expr {([dict get $pins 2] + [dict get $pins 3]) / 2}] $operand_half]
  set heights {}
  set floor 0.0
  foreach aim [lsort -real -index 1 $aims] {
    lassign $aim name middle half
    set bottom [expr {max($middle - $half, $floor)}]
    dict set heights $name [list $bottom [expr {$bottom + 2 * $half}]]
    set floor [expr {$bottom + 2 * $half}]
  }

  # the channels were kept free of global placement by soft blockages; they now hold the stages alone
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    dict for {wing strip} $strips {
      lassign $strip x0 x1
      if {$bx0 >= $x0 - $halo - 0.01 && $bx1 <= $x1 + $halo + 0.01} {
        odb::dbBlockage_destroy $blockage
        puts [format "channel blockage %.3f to %.3f um removed" $bx0 $bx1]
        break
      }
    }
  }

  dict for {wing strip} $strips {
    lassign $strip x0 x1
    dict for {name span} $heights {
      lassign $span y0 y1
      set region [odb::dbRegion_create $block ${wing}_stage_$name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
        [ord::microns_to_dbu $y1]
      dict set regions $wing $name $region
    }
    set members [dict create]
    foreach inst [$block getInsts] {
      if {![regexp [format {^u_%s_stage\.(\w+)\\?\[(\d+)\\?\]} $wing] [$inst getName] -> kind bit]} {
        continue
      }
      if {$kind eq "tile_op_data"} {
        set name operand[expr {[driven_row $inst] >= 2}]
      } else {
        set tile [expr {$kind eq "spine_res_data" ? $bit / 81 : $bit}]
        set name row[expr {$tile % 4}]
      }
      [dict get $regions $wing $name] addInst $inst
      dict incr members $name
    }
    dict for {name span} $heights {
      puts [format "region %s_stage_%s: %d registers in %.3f %.3f to %.3f %.3f um" $wing $name \
        [expr {[dict exists $members $name] ? [dict get $members $name] : 0}] $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
}

# element head registers
# the c_init words of an accepted element are selected by the port's tags straight into head_cinit_*, so
# these registers stand under the element pins; placed freely they went 218 um south of elem_slot
proc element_head_region {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pins {}
  foreach name {elem_valid elem_carrier elem_slot} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pins [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set middle [expr {[tcl::mathop::+ {*}$pins] / 3.0}]
  set top [ord::dbu_to_microns [$core yMax]]
  set half_width 20.0
  set depth 24.0
  set region [odb::dbRegion_create $block element_head]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$middle - $half_width}]] [ord::microns_to_dbu [expr {$top - $depth}]] \
    [ord::microns_to_dbu [expr {$middle + $half_width}]] [ord::microns_to_dbu $top]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_feed.u_elem_input.head_cinit_* [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "region element_head: %d registers in %.3f %.3f to %.3f %.3f um" $members \
    [expr {$middle - $half_width}] [expr {$top - $depth}] [expr {$middle + $half_width}] $top]
}
