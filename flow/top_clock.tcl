proc clock_arrival {pin corner {side late}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin ($corner)"
  }
  if {$side eq "mid"} {
    return [expr {($early + $late) / 2}]
  }
  set $side
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::tile_master} {
      lappend found $inst
    }
  }
  return $found
}

proc tile_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend found $inst
    }
  }
  return $found
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%8.1f %8.1f %8.1f %8.1f" $low $mean $high [expr {$high - $low}]
}

# clock pins of the registers that a port reaches or that drive it
proc port_register_clocks {ports} {
  set found {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash > 0} {
        dict set found "[string range $name 0 [expr {$slash - 1}]]/CLK" 1
      }
    }
  }
  dict keys $found
}

proc latency_by_name {clock corner} {
  set found {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    set name [get_full_name $pin]
    if {![string match */clk $name]} {
      dict set found $name $time
    }
  }
  return $found
}

proc group_latency {latency names} {
  set times {}
  foreach name $names {
    if {[dict exists $latency $name]} {
      lappend times [dict get $latency $name]
    }
  }
  return $times
}

# latency of every group of clock sinks, the srams' clock pins apart from the flops, midway between early and late as the port budgets take it
proc report_clock_groups {file} {
  set channel [open $file w]
  set core_registers [port_register_clocks {chan_* elem_* llr_*}]
  set reg_registers [port_register_clocks {chain_*}]
  foreach corner {slow fast} {
    set latency [latency_by_name core_clk $corner]
    set reg_latency [latency_by_name reg_clk $corner]
    puts $channel "$corner corner          min     mean      max   spread (ps)"
    puts $channel "core_clk flops   [spread [dict values $latency]] ([dict size $latency] pins)"
    set ports [group_latency $latency $core_registers]
    puts $channel "core_clk ports   [spread $ports] ([llength $ports] pins)"
    set ports [group_latency $reg_latency $reg_registers]
    puts $channel "reg_clk ports    [spread $ports] ([llength $ports] pins)"
    puts $channel "reg_clk flops    [spread [dict values $reg_latency]] ([dict size $reg_latency] pins)"
    set pins {}
    foreach inst [tile_instances] {
      set pin [get_pins [$inst getName]/core_clk]
      set early [clock_arrival $pin $corner early]
      set late [clock_arrival $pin $corner late]
      lappend pins [expr {($early + $late) / 2}]
    }
    puts $channel "tile clock pins  [spread $pins]"
    set pins {}
    foreach inst [sram_instances] {
      set pin [get_pins [$inst getName]/clk]
      set early [clock_arrival $pin $corner early]
      set late [clock_arrival $pin $corner late]
      lappend pins [expr {($early + $late) / 2}]
    }
    puts $channel "sram clock pins  [spread $pins]"
    puts $channel ""
  }
  close $channel
}

# nets of a clock tree that carry the clock upright, with the location and arrival of their drivers
proc upright_tree_nets {root corner} {
  set found {}
  set queue [list [list [[ord::get_db_block] findNet $root] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      set flip [expr {[string match *INV* $master] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![string match clock_tile_* [[$out getNet] getName]]} {
          set next [$out getNet]
          lappend queue [list $next $flip]
          if {!$flip} {
            lassign [$inst getLocation] x y
            set pin [get_pins "[$inst getName]/[[$out getMTerm] getName]"]
            dict set found [$next getName] [list $next [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
              [clock_arrival $pin $corner mid]]
          }
        }
      }
    }
  }
  return $found
}

proc nearest_arrival {nets x y reach target} {
  set best ""
  set best_cost 1e9
  dict for {name entry} $nets {
    lassign $entry net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance <= $reach} {
      set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $entry
      }
    }
  }
  return $best
}

# each sram clock pin gets a buffer of its own, fed from a nearby tree net, so that the pin's 25 fF stays
# off the register tree; the feed is chosen again until the pin leads the flops' mean by about the lead
proc feed_buffer {buffer net x y} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

proc hang_srams {terms lead reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set mean [mean_clock_arrival core_clk slow]
  set target [expr {$mean - $lead}]
  set nets [upright_tree_nets core_clk slow]
  puts [format "sram clock: flops' mean %.1f ps, aim %.1f ps, %d tree nets" $mean $target [dict size $nets]]
  set srams {}
  set index 0
  foreach term $terms {
    lassign [$term getAvgXY] ok x y
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set branch [odb::dbNet_create $block "sram_clock_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $term connect $branch
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    dict set srams $index [dict create buffer $buffer pin $pin x [ord::dbu_to_microns $x] y [ord::dbu_to_microns $y] \
      aim [expr {$target - 60.0}] best 1e9 best_feed {}]
    incr index
  }

  # the feed is chosen again, with half the last error, and each pin keeps the best feed that it had
  for {set round 0} {$round < 5} {incr round} {
    dict for {index sram} $srams {
      set feed [nearest_arrival $nets [dict get $sram x] [dict get $sram y] $reach [dict get $sram aim]]
      if {$feed eq ""} {
        error "no tree net within $reach um of [get_full_name [dict get $sram pin]]"
      }
      lassign $feed net net_x net_y arrival
      feed_buffer [dict get $sram buffer] $net $net_x $net_y
      dict set srams $index feed $feed
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    dict for {index sram} $srams {
      set error [expr {[clock_arrival [dict get $sram pin] slow mid] - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) < [dict get $sram best]} {
        dict set srams $index best [expr {abs($error)}]
        dict set srams $index best_feed [dict get $sram feed]
      }
      dict set srams $index aim [expr {[dict get $sram aim] - 0.5 * $error}]
    }
    puts [format "sram clock, round %d: worst %.1f ps off the aim" $round $worst]
    if {$worst < 8.0} {
      break
    }
  }

  dict for {index sram} $srams {
    lassign [dict get $sram best_feed] net net_x net_y arrival
    feed_buffer [dict get $sram buffer] $net $net_x $net_y
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {index sram} $srams {
    lassign [dict get $sram best_feed] net
    set arrival [clock_arrival [dict get $sram pin] slow mid]
    puts [format "sram clock: %s from %s at %.1f ps, %.1f ps ahead of the mean" [get_full_name [dict get $sram pin]] \
      [$net getName] $arrival [expr {$mean - $arrival}]]
  }
}
