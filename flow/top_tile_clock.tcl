# tile clock tree
# the 16 tile clock pins are taken off the tree builder and fed by a tree of their own on M6 and M7:
# a trunk from core_clk's pin at the southwest corner to the middle of the tiles, then in each wing an
# H of equal arms to the middle of the column channel, to the middle of each pair of rows, and to the
# four pins of that pair. Every pin then sees the same wire from the middle, and the farthest pin no more
# than its own distance from the corner. The tree builder had taken the pins through the spine's own
# branches and reached them at 461 ps, so that the spine's flip-flops, balanced to the tiles' flip-flops,
# came after the 640 ps cap
proc tile_clock_pins {} {
  set pins {}
  foreach inst [tile_instances] {
    set term [$inst findITerm core_clk]
    lassign [$term getAvgXY] ok x y
    lappend pins [list $term [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# a buffer of the tile tree at a planned point, driving a new net
proc tile_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  # a net never shares its buffer's name: sign-off's parasitics reader then finds none for it
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::tile_clock_nets ${name}_clock
  return $output
}

# repeaters every stage_length um along a path of corners, the last one at its end
proc tile_clock_path {prefix corners input} {
  set net $input
  set index 0
  set length 0.0
  set legs {}
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set stages [expr {max(1, int(ceil($length / $::tile_clock_stage)))}]
  set step [expr {$length / $stages}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * $step}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$along <= $size + 1e-6} {
        set share [expr {$size > 0 ? $along / $size : 0.0}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        break
      }
      set along [expr {$along - $size}]
    }
    set net [tile_clock_buffer "${prefix}_$index" BUFx12f_ASAP7_75t_SL $x $y $net]
    incr index
  }
  return $net
}

# the tiles' clock pins, taken off the clock before the tree builder runs
proc take_tile_clocks {} {
  set pins [tile_clock_pins]
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  return $pins
}

proc build_tile_clock_tree {pins} {
  set ::tile_clock_stage 110.0
  set ::tile_clock_nets {}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_middle [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
  set pin_middle [mean [lmap pin $pins {lindex $pin 2}]]

  # trunk
  # along the south margin and up the channel between the west wing and the spine, then east to the middle
  set port_net [[$block findBTerm core_clk] getNet]
  set west_tiles [lmap pin $pins {expr {[lindex $pin 1] < $die_middle ? $pin : [continue]}}]
  set east_tiles [lmap pin $pins {expr {[lindex $pin 1] >= $die_middle ? $pin : [continue]}}]
  set wing_edge 0
  set wing_bottom 1e9
  foreach inst [tile_instances] {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] < $die_middle} {
      set wing_edge [expr {max($wing_edge, [ord::dbu_to_microns [$box xMax]])}]
    }
    set wing_bottom [expr {min($wing_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
  set spine_edge 1e9
  foreach inst [sram_instances] {
    set spine_edge [expr {min($spine_edge, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
  set spine_channel [expr {($wing_edge + $spine_edge) / 2}]
  set margin_middle [expr {$wing_bottom / 2}]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set root [tile_clock_buffer clock_tile_root BUFx12f_ASAP7_75t_SL $port_x $margin_middle $port_net]
  set trunk [tile_clock_path clock_tile_trunk [list [list $port_x $margin_middle] [list $spine_channel $margin_middle] \
    [list $spine_channel $pin_middle] [list $die_middle $pin_middle]] $root]

  # wings
  foreach wing {west east} {
    set wing_pins [set ${wing}_tiles]
    set columns [lsort -real -unique [lmap pin $wing_pins {format %.3f [lindex $pin 1]}]]
    set rows [lsort -real -unique [lmap pin $wing_pins {format %.3f [lindex $pin 2]}]]
    set wing_x [mean $columns]
    set arm [tile_clock_path clock_tile_$wing [list [list $die_middle $pin_middle] [list $wing_x $pin_middle]] $trunk]
    foreach pair {0 1} {
      set pair_rows [lrange $rows [expr {2 * $pair}] [expr {2 * $pair + 1}]]
      set pair_y [mean $pair_rows]
      set leaf [tile_clock_buffer clock_tile_${wing}_rows_$pair BUFx16f_ASAP7_75t_SL $wing_x $pair_y $arm]
      foreach pin $wing_pins {
        if {[format %.3f [lindex $pin 2]] in $pair_rows} {
          [lindex $pin 0] connect $leaf
        }
      }
    }
  }
  detailed_placement
  set_dont_touch [get_cells clock_tile_*]
  set_net_routing -layers M6-M7 [get_nets $::tile_clock_nets]
  puts "tile clock tree: [llength $::tile_clock_nets] buffers"
}

# the top's flip-flops follow the tiles' flip-flops: the tiles' tree reaches the pins at a time that the
# tree builder's own tree does not see, so buffers go in front of the builder's root until the top's mean
# arrival at SS comes within 10 ps of the tile pins' mean plus the tiles' own latency (latency, in ps, is
# taken from the tile's views)
proc balance_top_tree {latency} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set root ""
  foreach term [$port_net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ne "clock_tile_root"} {
      set root $term
    }
  }
  if {$root eq ""} {
    error "no root of the tree builder's tree on core_clk"
  }
  set pins {}
  foreach inst [tile_instances] {
    lappend pins [clock_arrival [get_pins [$inst getName]/core_clk] slow mid]
  }
  set aim [expr {[mean $pins] + $latency}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[$root getInst] getLocation] x y
  for {set index 0} {$index < 12} {incr index} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    puts [format "top tree: flip-flops' mean %.1f ps, aim %.1f ps" $mean $aim]
    if {$mean <= 0.0} {
      error "no clock arrival at the top's flip-flops"
    }
    if {$mean >= $aim - 10.0} {
      break
    }
    set buffer [odb::dbInst_create $block $master "clock_top_delay_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_top_delay_${index}_clock"]
    $net setSigType CLOCK
    set feed [$root getNet]
    $root disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $root connect $net
    detailed_placement
  }
  set_dont_touch [get_cells -quiet clock_top_delay_*]
}
