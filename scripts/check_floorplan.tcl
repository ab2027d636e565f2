set failures 0
set expected [expr {[info exists ::env(CHECK_EXPECTED)] ? $::env(CHECK_EXPECTED) : ""}]
set seen_expected {}

# level names, release 1.0's unless the derivative's are given
set tile_cell [expr {[info exists ::env(TILE_CELL)] ? $::env(TILE_CELL) : "catshark_tile"}]
set top_cell [expr {[info exists ::env(TOP_CELL)] ? $::env(TOP_CELL) : "catshark"}]

# a spare flip-flop stays off the chains: its name says so, and every input is held by a tie cell
proc spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {CLK D SE SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

proc pass {item text} {
  puts "pass $item: $text"
}

proc fail {item text} {
  if {$item in $::expected} {
    puts "FAIL $item: $text (listed as expected)"
    if {$item ni $::seen_expected} {
      lappend ::seen_expected $item
    }
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc note {item text} {
  puts "note $item: $text"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# reading
proc load_design {def} {
  if {![file readable $def]} {
    error "cannot read $def"
  }
  set db [odb::dbDatabase_create]
  foreach lef $::env(LEFS) {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

# pin geometry
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc edges_of {boxes die} {
  lassign $die left bottom right top
  set edges {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$x0 <= $left} { lappend edges west }
    if {$x1 >= $right} { lappend edges east }
    if {$y0 <= $bottom} { lappend edges south }
    if {$y1 >= $top} { lappend edges north }
  }
  return [lsort -unique $edges]
}

proc pin_centre {boxes} {
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# each pin of a group on its edge; a group that matches nothing fails
proc check_edge {block die item pattern wanted {west_limit ""}} {
  set count 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lappend ::grouped $name
    set boxes [pin_box $bterm]
    if {$boxes eq {}} {
      fail $item "$name is not placed"
      incr wrong
      continue
    }
    set edges [edges_of $boxes $die]
    set good [expr {[string index $wanted 0] eq "!" ? [string range $wanted 1 end] ni $edges && $edges ne {} : $wanted in $edges}]
    if {!$good} {
      fail $item "$name on [expr {$edges eq {} ? {no edge} : [join $edges /]}], wanted [string map {! {not }} $wanted]"
      incr wrong
      continue
    }
    if {$west_limit ne ""} {
      set x [lindex [pin_centre $boxes] 0]
      if {$x > $west_limit} {
        fail $item "$name at x [microns $x] um, east of the west half ([microns $west_limit] um)"
        incr wrong
      }
    }
  }
  if {$count == 0} {
    fail $item "no pin matches $pattern"
  } elseif {$wrong == 0} {
    pass $item "$count pins $pattern on [string map {! {not }} $wanted][expr {$west_limit eq {} ? {} : { edge, west half}}]"
  }
}

proc check_ungrouped {block item} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::grouped} {
      fail $item "[$bterm getName] belongs to no pin group"
    }
  }
}

proc check_supply {block layer} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes [pin_box $bterm]
    if {$boxes eq {}} {
      fail supply_pins "[$bterm getName] has no placed shape"
      continue
    }
    lappend found [$bterm getSigType]
    set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    if {$layers ne [list $layer]} {
      fail supply_pins "[$bterm getName] on [join $layers {, }], wanted $layer"
    } else {
      pass supply_pins "[$bterm getName] [llength $boxes] shapes on $layer"
    }
  }
  foreach type {POWER GROUND} {
    if {$type ni $found} {
      fail supply_pins "no $type pin"
    }
  }
}

# the die is held to its aspect within one site (0.054 um) of width, on a height of whole rows
# (0.27 um) where rows are asked for: a tile of 80.136 x 54.540 um (1.469:1) is 1.674 um short of
# 1.5:1 and fails
proc check_outline {block aspect whole_rows} {
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set site [expr {round(0.054 * $::dbu)}]
  set row [expr {round(0.27 * $::dbu)}]
  set gap [expr {[$die dx] - $aspect * [$die dy]}]
  set rows [expr {double([$die dy]) / $row}]
  set text [format "die %s x %s um, aspect %.4f:1, width %.3f um from %.1f times the height (limit one site, %s um), height %.2f rows" \
    [microns [$die dx]] [microns [$die dy]] $ratio [expr {$gap / $::dbu}] $aspect [microns $site] $rows]
  if {abs($gap) > $site || ($whole_rows && abs($rows - round($rows)) > 1e-6)} {
    fail outline $text
  } else {
    pass outline $text
  }
}

# the die against the size that the floorplan derived, where one is given (CHECK_DIE, width and height in um)
proc check_die {block} {
  if {![info exists ::env(CHECK_DIE)] || $::env(CHECK_DIE) eq ""} {
    return
  }
  lassign $::env(CHECK_DIE) width height
  set die [$block getDieArea]
  set text [format "die %s x %s um, derived %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] $width $height]
  if {[$die dx] != round($width * $::dbu) || [$die dy] != round($height * $::dbu)} {
    fail die_size $text
  } else {
    pass die_size $text
  }
}

proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)[^_]*_ASAP7} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan elements that a net reaches: SI pins, scan inputs of tiles and scan outputs, through buffers
# and inverters
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  set visited {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend sinks [list tile [list $inst $bit]]
      } elseif {[is_buffer $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $sinks
}

# clock port of a flop, back through the tree's buffers and clock gates
proc clock_root {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    if {[dict exists $::clock_cache $net]} {
      return [dict get $::clock_cache $net]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_cache $net [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$master getName] [$driver getName]"
    }
  }
  return "too deep"
}

proc check_scan {block domains} {
  set ::clock_cache {}
  set on_chain {}
  set lengths {}
  set tile_counts {}
  set stitched 0
  set loose_inputs {}
  set chains [dict size $domains]
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  if {[llength $ports] != $chains} {
    fail scan_chains "[llength $ports] scan inputs, wanted $chains"
  }

  dict for {index domain} $domains {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail scan_chains "scan_in\[$index\] missing or unconnected"
      continue
    }
    set sinks [chain_sinks [$input getNet]]
    if {$sinks eq {}} {
      lappend loose_inputs "scan_in\[$index\]"
      continue
    }
    incr stitched
    set flops {}
    set tiles {}
    set end ""
    set broken ""
    set where "scan_in\[$index\]"
    while {$end eq "" && $broken eq ""} {
      if {[llength $sinks] == 0} {
        set broken "ends after $where on no scan input or port"
      } elseif {[llength $sinks] > 1} {
        set broken "forks after $where into [llength $sinks] branches"
      } else {
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
          set end $object
        } elseif {[dict exists $on_chain $object]} {
          set broken "meets $where a second time"
        } elseif {$kind eq "tile"} {
          # a tile's own chain runs from its scan_in[k] to its scan_out[k]
          lassign $object inst bit
          dict set on_chain $object $index
          lappend tiles $object
          set where "[$inst getName]/scan_out\[$bit\]"
          set output [$inst findITerm "scan_out\[$bit\]"]
          set sinks [expr {$output eq "NULL" ? {} : [chain_sinks [$output getNet]]}]
        } else {
          dict set on_chain $object $index
          lappend flops $object
          set where [$object getName]
          set sinks [chain_sinks [output_net $object]]
        }
      }
    }
    set size "[llength $flops] flops[expr {$tiles eq {} ? {} : " and [llength $tiles] tile chains"}]"
    if {$broken ne ""} {
      fail scan_chains "chain $index of $size $broken"
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      fail scan_chains "chain $index ends on $end, wanted scan_out\[$index\]"
    }

    set clocks {}
    foreach flop $flops {
      dict lappend clocks [clock_root $flop CLK] [$flop getName]
    }
    foreach tile $tiles {
      dict lappend clocks [clock_root [lindex $tile 0] core_clk] "[[lindex $tile 0] getName]/scan_in\[[lindex $tile 1]\]"
    }
    if {[dict keys $clocks] ne [list $domain]} {
      set mixed [lmap {clock names} $clocks { format "%s (%d, e.g. %s)" $clock [llength $names] [lindex $names 0] }]
      fail scan_domain "chain $index on [join $mixed {, }], wanted $domain alone"
    } else {
      pass scan_domain "chain $index: $size on $domain"
    }
    dict lappend lengths $domain [llength $flops]
    dict lappend tile_counts $domain [llength $tiles]
  }

  if {$stitched == 0} {
    fail scan_stitched "chains not stitched ([join $loose_inputs {, }] reach no scan flop)"
    return
  }
  foreach name $loose_inputs {
    fail scan_chains "$name reaches no scan flop"
  }

  # every scan flop on a chain, and no plain flop left
  set loose {}
  set plain {}
  set cleared 0
  set spares 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && ![dict exists $on_chain $inst]} {
      if {[spare_flop $inst]} {
        incr spares
      } else {
        lappend loose [$inst getName]
      }
    } elseif {[regexp {^DFF(HQ|LQ)} $name]} {
      lappend plain [$inst getName]
    } elseif {[string match DFFASR* $name]} {
      incr cleared
    }
  }
  if {$loose ne {}} {
    fail scan_chains "[llength $loose] scan flops on no chain, e.g. [lindex $loose 0]"
  }
  if {$spares > 0} {
    pass spare_flops "$spares spare scan flops off the chains, every input tied"
  }
  set loose_tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] && ![dict exists $on_chain [list $inst $bit]]} {
        lappend loose_tiles "[$inst getName]/scan_in\[$bit\]"
      }
    }
  }
  if {$loose_tiles ne {}} {
    fail scan_chains "[llength $loose_tiles] tile chains on no chain, e.g. [lindex $loose_tiles 0]"
  }
  if {$plain ne {}} {
    fail scan_chains "[llength $plain] plain flops left, e.g. [lindex $plain 0]"
  }
  note scan_chains "$cleared flops with asynchronous clear stay off the chains"

  # the tiles' own chains are held at their level, so a chain here counts its tiles apart
  dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    set tiles [dict get $tile_counts $domain]
    set text "$domain chains of [join $counts {, }] flops, spread $spread (limit 1)"
    if {[lsearch -not -exact $tiles [lindex $tiles 0]] >= 0} {
      fail scan_lengths "$domain chains pass through [join $tiles {, }] tile chains, which differ"
    } elseif {[lindex $tiles 0] > 0} {
      append text ", each through [lindex $tiles 0] tile chains"
    }
    if {$spread > 1} {
      fail scan_lengths $text
    } else {
      pass scan_lengths $text
    }
  }
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# tile
proc check_tile {block} {
  set die [$block getDieArea]
  set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  check_outline $block 1.5 1
  check_die $block

  # starting utilization
  set core [$block getCoreArea]
  set placed [expr {100.0 * [cell_area $block] / ([$core dx] * double([$core dy]))}]
  if {[info exists ::env(FLOORPLAN_DEF)] && $::env(FLOORPLAN_DEF) ne ""} {
    set floorplan [load_design $::env(FLOORPLAN_DEF)]
    set core [$floorplan getCoreArea]
    set start [expr {100.0 * [cell_area $floorplan] / ([$core dx] * double([$core dy]))}]
    set text [format "%.1f%% at the floorplan, 68%% wanted (limit 2 points); %.1f%% placed" $start $placed]
    if {abs($start - 68.0) > 2.0} {
      fail utilization $text
    } else {
      pass utilization $text
    }
  } else {
    note utilization [format "no floorplan DEF given, so the starting figure is not judged; %.1f%% in this DEF" $placed]
  }

  # bus pins
  set ::grouped {}
  check_edge $block $box bus_side op_* west
  check_edge $block $box bus_side res_* west
  foreach bus {op_data res_data} {
    set previous ""
    set step 0
    set order_ok 1
    for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
      set boxes [pin_box $bterm]
      if {$boxes eq {}} {
        set order_ok 0
        break
      }
      set y [lindex [pin_centre $boxes] 1]
      if {$previous ne ""} {
        set sign [expr {$y > $previous ? 1 : ($y < $previous ? -1 : 0)}]
        if {$sign == 0 || ($step != 0 && $sign != $step)} {
          fail bus_order "$bus\[$bit\] at y [microns $y] um is out of order after $bus\[[expr {$bit - 1}]\] at [microns $previous] um"
          set order_ok 0
        }
        set step $sign
      }
      set previous $y
    }
    if {$bit == 0} {
      fail bus_order "no pin $bus\[0\]"
    } elseif {$order_ok} {
      pass bus_order "$bus\[[expr {$bit - 1}]:0\] in bit order [expr {$step > 0 ? {from the south} : {from the north}}]"
    }
  }

  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
    fail bus_pitch "no M4 tracks"
  } else {
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set places {}
    foreach bterm [$block getBTerms] {
      if {[string match op_* [$bterm getName]] || [string match res_* [$bterm getName]]} {
        set boxes [pin_box $bterm]
        if {$boxes ne {}} {
          lappend places [list [lindex [pin_centre $boxes] 1] [$bterm getName]]
        }
      }
    }
    set places [lsort -real -index 0 $places]
    set least ""
    set close 0
    foreach low [lrange $places 0 end-1] high [lrange $places 1 end] {
      set gap [expr {[lindex $high 0] - [lindex $low 0]}]
      if {$least eq "" || $gap < $least} {
        set least $gap
      }
      if {$gap < 4 * $pitch} {
        fail bus_pitch "[lindex $low 1] and [lindex $high 1] [microns $gap] um apart, under 4 M4 tracks ([microns [expr {4 * $pitch}]] um)"
        incr close
      }
    }
    if {$least ne "" && $close == 0} {
      pass bus_pitch [format "closest bus pins %s um apart, %.1f M4 tracks (limit 4)" [microns $least] [expr {$least / double($pitch)}]]
    }
  }

  # clock, reset and scan pins
  foreach pattern {core_clk rst scan_*} {
    check_edge $block $box pin_side $pattern !west
  }
  check_ungrouped $block pin_side

  check_supply $block M5
  check_scan $block {0 core_clk 1 core_clk}
}

# top
proc instance_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc check_wing {name tiles} {
  set columns [lsort -integer -unique [lmap tile $tiles { lindex [instance_box $tile] 0 }]]
  set rows [lsort -integer -unique [lmap tile $tiles { lindex [instance_box $tile] 1 }]]
  if {[llength $columns] != 2 || [llength $rows] != 4} {
    fail tile_grid "$name wing has [llength $columns] columns and [llength $rows] rows of tile origins, wanted 2 by 4"
    return
  }
  set cell {}
  foreach tile $tiles {
    lassign [instance_box $tile] x y
    dict set cell [lsearch $columns $x],[lsearch $rows $y] $tile
  }
  if {[dict size $cell] != 8} {
    fail tile_grid "$name wing fills [dict size $cell] of its 8 places"
    return
  }
  pass tile_grid "$name wing: 2 columns by 4 rows"

  # channels between neighbours
  set widest 0
  foreach {key tile} $cell {
    lassign [split $key ,] column row
    foreach {neighbour axis} [list [expr {$column + 1}],$row x $column,[expr {$row + 1}] y] {
      if {![dict exists $cell $neighbour]} {
        continue
      }
      set other [dict get $cell $neighbour]
      lassign [instance_box $tile] x0 y0 x1 y1
      lassign [instance_box $other] u0 v0 u1 v1
      set gap [expr {$axis eq "x" ? $u0 - $x1 : $v0 - $y1}]
      set widest [expr {max($widest, $gap)}]
      if {$gap > 12 * $::dbu} {
        fail channel "[$tile getName] to [$other getName] [microns $gap] um (limit 12)"
      }
    }
  }
  if {$widest <= 12 * $::dbu} {
    pass channel "$name wing widest channel [microns $widest] um (limit 12)"
  }
}

proc check_top {block} {
  set die [$block getDieArea]
  set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  check_outline $block 2.0 0
  check_die $block

  # tiles
  set west {}
  set east {}
  for {set index 0} {$index < 16} {incr index} {
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL"} {
      fail tiles "u_tile_$index missing"
      continue
    }
    if {[[$tile getMaster] getName] ne $::tile_cell} {
      fail tiles "u_tile_$index is a [[$tile getMaster] getName]"
      continue
    }
    set wing [expr {$index < 8 ? "west" : "east"}]
    lappend $wing $tile

    # the bus pins must face the spine
    set facing {}
    foreach pin {op_valid res_valid} {
      set iterm [$tile findITerm $pin]
      if {$iterm eq "NULL"} {
        fail tile_orient "u_tile_$index has no pin $pin"
        continue
      }
      set pin_box [$iterm getBBox]
      lappend facing {*}[edges_of [list [list - [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]] [instance_box $tile]]
    }
    set facing [lsort -unique $facing]
    set wanted [expr {$wing eq "west" ? "east" : "west"}]
    if {$facing ne [list $wanted]} {
      fail tile_orient "u_tile_$index in [$tile getOrient] has its bus pins on [expr {$facing eq {} ? {no edge} : [join $facing /]}], wanted $wanted"
    }
  }
  if {[llength $west] + [llength $east] == 16} {
    pass tiles "16 tiles, bus pins checked against the spine"
    check_wing west $west
    check_wing east $east
  }

  # srams in the spine
  set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::tile_cell ? $inst : [continue]}
  }]
  if {[llength $srams] != 14} {
    fail srams "[llength $srams] SRAMs, wanted 14"
  }
  set spine_west [tcl::mathfunc::max 0 {*}[lmap tile $west { lindex [instance_box $tile] 2 }]]
  set spine_east [tcl::mathfunc::min [$die xMax] {*}[lmap tile $east { lindex [instance_box $tile] 0 }]]
  set placed_ok 0
  foreach sram $srams {
    lassign [instance_box $sram] x0 y0 x1 y1
    if {[$sram getOrient] ni {R0 MY}} {
      fail sram_orient "[$sram getName] in [$sram getOrient], wanted R0 or MY"
    }
    if {$x0 < $spine_west || $x1 > $spine_east} {
      fail sram_place "[$sram getName] at x [microns $x0] to [microns $x1] um, outside the spine [microns $spine_west] to [microns $spine_east] um"
    } else {
      incr placed_ok
    }
  }
  pass srams "$placed_ok of [llength $srams] SRAMs inside the spine [microns $spine_west] to [microns $spine_east] um"

  # keep-outs
  set halos {}
  foreach inst [concat $west $east $srams] {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [instance_box $inst] x0 y0 x1 y1
      lappend halos [list [$inst getName] [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
  }
  set blockages [$block getBlockages]
  note keepout "[llength $halos] of [expr {[llength $west] + [llength $east] + [llength $srams]}] macros have a halo, [llength $blockages] placement blockages"
  foreach blockage $blockages {
    set area [$blockage getBBox]
    note keepout [format "blockage %s %s %s %s um, %s" [microns [$area xMin]] [microns [$area yMin]] [microns [$area xMax]] [microns [$area yMax]] \
      [expr {[$blockage isSoft] ? "soft" : "max density [$blockage getMaxDensity]%"}]]
  }
  if {$halos ne {}} {
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [instance_box $inst] x0 y0 x1 y1
      foreach halo $halos {
        lassign $halo name u0 v0 u1 v1
        if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
          incr inside
          if {$inside <= 5} {
            fail keepout "[$inst getName] inside the halo of $name"
          }
        }
      }
    }
    if {$inside > 5} {
      fail keepout "$inside cells in all inside halos"
    } elseif {$inside == 0} {
      pass keepout "no standard cell inside a halo"
    }
  }

  # pins
  set ::grouped {}
  set middle [expr {[$die xMin] + [$die dx] / 2}]
  foreach {pattern edge} {chan_* north elem_* north llr_* south scan_* south \
    chain_in_* west chain_ret_out_* west chain_out_* east chain_ret_in_* east} {
    check_edge $block $box pin_side $pattern $edge
  }
  foreach pin {core_clk reg_clk core_rst_n reg_rst_n} {
    check_edge $block $box pin_side $pin south $middle
  }
  check_ungrouped $block pin_side

  check_supply $block M7
  check_scan $block {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 reg_clk}
}

set level $::env(LEVEL)
if {[catch {
  set block [load_design $::env(DEF)]
  set ::dbu [[$block getTech] getDbUnitsPerMicron]
  puts "check_floorplan $level: $::env(DEF)"
  if {$level eq $tile_cell} {
    check_tile $block
  } elseif {$level eq $top_cell} {
    check_top $block
  } else {
    error "unknown level $level"
  }
} message]} {
  puts "FAIL run: $message"
  incr failures
}

foreach item $expected {
  if {$item ni $seen_expected} {
    puts "FAIL expected: $item did not fail; take it off the list"
    incr failures
  }
}
puts "check_floorplan $level: $failures failures[expr {$seen_expected eq {} ? {} : ", expected [join $seen_expected {, }]"}]"
exit [expr {$failures > 0}]
