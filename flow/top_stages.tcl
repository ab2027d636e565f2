# wing stages
# each register of a wing stage is moved after global placement to its planned point, the middle of the
# path that it splits: an operand data register, which feeds one pin on each of the wing's eight tiles, to
# the spine's edge at the height of the middle of those pins, and a register of one tile (result, valid or
# ready) to the middle of the way from its tile's pin along the channel at the spine's edge to the spine's
# registers at its other end. Placed
# freely, the stage registers stayed near the logic column, and the far leg to tile 7 kept 295 to 385 um
proc pin_location {term} {
  lassign [$term getAvgXY] ok x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# the far ends of a net, through the inverters and buffers that synthesis put on it
proc net_ends {net skip} {
  set points {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {$inst eq $skip} {
        continue
      }
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] || [$other isOutputSignal]} {
            lappend queue [$other getNet]
          }
        }
      } else {
        lappend points [pin_location $term]
      }
    }
  }
  return $points
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# the point halfway along the way from a tile pin across to the channel, along it, and across to the spine end
proc halfway {tile spine channel_x} {
  lassign $tile tile_x tile_y
  lassign $spine spine_x spine_y
  set legs [list [list $tile_x $tile_y $channel_x $tile_y] [list $channel_x $tile_y $channel_x $spine_y] \
    [list $channel_x $spine_y $spine_x $spine_y]]
  set total 0.0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$total / 2}]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set size [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $size} {
      set share [expr {$size > 0 ? $left / $size : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set left [expr {$left - $size}]
  }
  return [list $spine_x $spine_y]
}

proc place_wing_stages {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

  # the channel between each wing and the spine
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
  set sram_west 1e9
  set sram_east 0.0
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    set sram_west [expr {min($sram_west, [ord::dbu_to_microns [$box xMin]])}]
    set sram_east [expr {max($sram_east, [ord::dbu_to_microns [$box xMax]])}]
  }
  dict set channel west [expr {($west_edge + $sram_west) / 2}]
  dict set channel east [expr {($sram_east + $east_edge) / 2}]

  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_(west|east)_stage\.(tile_op|tile_res_ready|spine_res)} [$inst getName] -> wing kind]} {
      continue
    }
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set inputs [net_ends [$data getNet] $inst]
    set outputs [net_ends [$output getNet] $inst]
    if {$kind eq "spine_res"} {
      lassign [halfway [lindex $inputs 0] [centre $outputs] [dict get $channel $wing]] x y
    } elseif {[llength $outputs] == 1} {
      lassign [halfway [lindex $outputs 0] [centre $inputs] [dict get $channel $wing]] x y
    } else {
      lassign [centre $outputs] tiles_x y
      set x [dict get $channel $wing]
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr moved
  }
  puts "wing stages: $moved registers at their planned points"
}
