# cluster contents by master, kind and count
set spare_kit {
  SDFHx1_ASAP7_75t_L dff 2
  NAND2x1_ASAP7_75t_L nand2 2
  NOR2x1_ASAP7_75t_L nor2 1
  INVx1_ASAP7_75t_L inv 2
  BUFx2_ASAP7_75t_L buf 1
  AOI21x1_ASAP7_75t_L aoi21 1
  OAI21x1_ASAP7_75t_L oai21 1
  OAI22x1_ASAP7_75t_L oai22 1
  AO22x1_ASAP7_75t_L ao22 1
  XOR2x1_ASAP7_75t_L xor2 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# clusters per region, each with one tie-low cell that holds every input of the cluster low
set spare_clusters {column 25 band 23 channels 8 north 10 south 19}

proc spare_boxes {masters} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# free x spans between lo and hi that the boxes leave
proc spare_gaps {boxes lo hi} {
  set gaps {}
  set x $lo
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 > $x} {
      lappend gaps [list $x [expr {min($x0, $hi)}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $hi} {
    lappend gaps [list $x $hi]
  }
  return $gaps
}

proc spare_span {boxes} {
  set y0 [lindex $boxes 0 1]
  set y1 [lindex $boxes 0 3]
  set x0 [lindex $boxes 0 0]
  set x1 [lindex $boxes 0 2]
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  list $x0 $y0 $x1 $y1
}

# free row area in each box, with the cells already placed taken off
proc spare_free_area {boxes} {
  set block [ord::get_db_block]
  set free {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
      set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
    lappend free $area
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set bounds [$inst getBBox]
    set index 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
      set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
      if {$width > 0 && $height > 0} {
        lset free $index [expr {[lindex $free $index] - double($width) * $height}]
      }
      incr index
    }
  }
  lmap area $free {expr {max(0.0, $area)}}
}

# cluster targets
# a region's clusters go to its boxes by their free area, and stand on a grid shaped like the box,
# kept 2 um in from its edges so that they clear the macros' 1.08 um halo
proc spare_targets {boxes count inset} {
  set free [spare_free_area $boxes]
  set total [tcl::mathop::+ {*}$free]
  if {$count > 0 && $total <= 0} {
    error "no free sites for $count spare clusters in $boxes"
  }
  set targets {}
  set placed 0
  set covered 0.0
  foreach box $boxes area $free {
    lassign $box x0 y0 x1 y1
    set covered [expr {$covered + $area}]
    set share [expr {int(round($count * $covered / $total)) - $placed}]
    if {$share <= 0} {
      continue
    }
    incr placed $share
    set x0 [expr {$x0 + $inset}]
    set y0 [expr {$y0 + $inset}]
    set width [expr {max(1, $x1 - $inset - $x0)}]
    set height [expr {max(1, $y1 - $inset - $y0)}]
    set rows [expr {max(1, min($share, int(round(sqrt(double($share) * $height / $width)))))}]
    set columns [expr {int(ceil(double($share) / $rows))}]
    for {set index 0} {$index < $share} {incr index} {
      set row [expr {$index / $columns}]
      set in_row [expr {min($columns, $share - $row * $columns)}]
      set column [expr {$index % $columns}]
      set x [expr {$x0 + int(($column + 0.5) * $width / $in_row)}]
      set y [expr {$y0 + int(($row + 0.5) * $height / $rows)}]
      lappend targets [list $x $y]
    }
  }
  return $targets
}

# the work runs inside a proc, so that the ECO script's own variables are left as they were
proc place_spares {scale} {
  global spare_kit spare_tie spare_clusters spare_regions spare_placement
  set block [ord::get_db_block]

  # spine between the wings
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_west [$core xMin]
  set spine_east [$core xMax]
  foreach box [spare_boxes $::tile_master] {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $die_middle} {
      set spine_west [expr {max($spine_west, $x1)}]
    } elseif {$x0 >= $die_middle} {
      set spine_east [expr {min($spine_east, $x0)}]
    }
  }

  # the widest gap across the channel SRAM rows is the logic column, the others are channels
  set rams [spare_boxes fakeram_256x128]
  lassign [spare_span $rams] - ram_bottom - ram_top
  set column {}
  set channels {}
  foreach gap [spare_gaps $rams $spine_west $spine_east] {
    if {$column eq "" || [lindex $gap 1] - [lindex $gap 0] > [lindex $column 1] - [lindex $column 0]} {
      if {$column ne ""} {
        lappend channels $column
      }
      set column $gap
    } else {
      lappend channels $gap
    }
  }

  # reorder row at the south end
  set reorder [spare_boxes {fakeram_256x64 fakeram7_256x32}]
  lassign [spare_span $reorder] reorder_west reorder_bottom reorder_east reorder_top

  # north port registers stand above the SRAM rows, under the north pins
  set north_west $spine_east
  set north_east $spine_west
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
      set north_west [expr {max($spine_west, min($north_west, [$box xMin]))}]
      set north_east [expr {min($spine_east, max($north_east, [$box xMax]))}]
    }
  }

  # regions as lists of boxes
  # the strip above the SRAM rows is full with the north port registers, so the north ports' clusters
  # also take the top 30 um of the logic column
  set reach [ord::microns_to_dbu 30.0]
  set north_floor [expr {$ram_top - $reach}]
  lassign $column column_west column_east
  set spare_regions [dict create]
  dict set spare_regions column [list [list $column_west $ram_bottom $column_east $north_floor]]
  dict set spare_regions band [list [list $spine_west $reorder_top $spine_east $ram_bottom]]
  dict set spare_regions channels [lmap gap $channels {list [lindex $gap 0] $ram_bottom [lindex $gap 1] $ram_top}]
  dict set spare_regions north [list [list $north_west $ram_top $north_east [$core yMax]] \
    [list $column_west $north_floor $column_east $ram_top]]
  set south [lmap gap [spare_gaps $reorder $spine_west $spine_east] {
    list [lindex $gap 0] $reorder_bottom [lindex $gap 1] $reorder_top
  }]
  lappend south [list $reorder_west [$core yMin] $reorder_east $reorder_bottom]
  dict set spare_regions south $south

  # clusters
  # the cells of a cluster are laid out in rows about 2.5 um long around the target, and the
  # legalizer that runs after this script moves them into the nearest free sites
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_length [ord::microns_to_dbu 2.5]
  set inset [ord::microns_to_dbu 2.0]
  set cells [list [list $spare_tie tie]]
  foreach {master kind number} $spare_kit {
    for {set copy 0} {$copy < $number} {incr copy} {
      lappend cells [list $master $kind]
    }
  }
  set spare_placement [dict create]
  set spare_names {}
  array set spare_serial {}
  set cluster 0
  foreach {region clusters} $spare_clusters {
    set count [expr {int(round($clusters * $scale))}]
    foreach target [spare_targets [dict get $spare_regions $region] $count $inset] {
      lassign $target target_x target_y
      set net [odb::dbNet_create $block [format spare_tie_lo_%04d $cluster]]

      set x 0
      set row 0
      set rows {}
      foreach cell $cells {
        lassign $cell master_name kind
        set master [[ord::get_db] findMaster $master_name]
        if {$kind eq "tie"} {
          set name [format spare_tie_%04d $cluster]
        } else {
          set serial [incr spare_serial($kind)]
          set name [format spare_%s_%04d $kind [expr {$serial - 1}]]
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        if {$x > 0 && $x + [$master getWidth] > $row_length} {
          incr row
          set x 0
        }
        lappend rows [list $inst $x $row]
        incr x [$master getWidth]
        lappend spare_names $name
      }

      set height [expr {($row + 1) * $row_height}]
      foreach entry $rows {
        lassign $entry inst x row
        set location_x [expr {$target_x - $row_length / 2 + $x}]
        set location_y [expr {$target_y - $height / 2 + $row * $row_height}]
        $inst setLocation $location_x $location_y
        $inst setPlacementStatus PLACED
        dict set spare_placement [$inst getName] [list $region $cluster $location_x $location_y]
      }
      incr cluster
    }
  }

  # keep repair and buffering off the spares and their ties
  set_dont_touch [get_cells $spare_names]
  foreach name $spare_names {
    [$block findInst $name] setDoNotTouch 1
  }
  for {set index 0} {$index < $cluster} {incr index} {
    [$block findNet [format spare_tie_lo_%04d $index]] setDoNotTouch 1
  }
  puts "spares: [expr {[llength $spare_names] - $cluster}] cells and $cluster tie cells in $cluster clusters"
}

place_spares [expr {[info exists ::env(SPARE_SCALE)] ? $::env(SPARE_SCALE) : 1.0}]
