source scripts/timing_design.tcl

# operating point
# every port sees the same transition, and the Liberty tables are read at the same point
set slew [timing_env TIMING_SLEW]
set load [timing_env TIMING_LOAD]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# the views carry neither uncertainty nor the port budgets, so both are taken off here
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}
unset_input_delay $inputs
unset_output_delay $outputs

# inputs under a set_max_delay in the views' constraints (TIMING_BOUND_INPUTS). The views take their
# setup from the arrival and the flip-flops' own checks whatever the bound, so the bound is taken off
set bound_ports {}
foreach name [expr {[info exists ::env(TIMING_BOUND_INPUTS)] ? $::env(TIMING_BOUND_INPUTS) : ""}] {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    timing_fail "no input $name to take the bound off"
    continue
  }
  unset_path_exceptions -setup -from $port
  lappend bound_ports $port
}

# inputs that reach an asynchronous clear or preset, whose worst check can be a recovery or removal
# check; the views hold these as setup and hold arcs, and the figures name the kind
set async_inputs {}
set async_pins [all_registers -async_pins]
if {[llength $async_pins]} {
  set input_names [lmap port $inputs {get_full_name $port}]
  foreach pin [get_fanin -to $async_pins -startpoints_only] {
    set name [get_full_name $pin]
    if {$name in $input_names} {
      dict set async_inputs $name 1
    }
  }
}

proc clock_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

proc path_value {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

set channel [open_figures]
write_line $channel point slew $slew
write_line $channel point load $load

# setup and hold of each input: the worst check that an arrival at the clock's edge meets. With every
# input at delay 0 against one clock, and paths into the other clocks false, the slack that the timer
# keeps at each input pin is that of the worst path from it, so one update serves every port
proc other_clocks {clock} {
  set others {}
  foreach other [all_clocks] {
    if {[get_full_name $other] ne [get_full_name $clock]} {
      lappend others $other
    }
  }
  return $others
}

# a slack or arrival of a pin, or "" where no constrained path passes
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# the kind of an input's worst check on one edge and side: recovery or removal where the worst path
# from the input ends at an asynchronous pin, else setup or hold. The path must give the pin's slack.
proc check_kind {port edge side slack} {
  set kind [dict get {max setup min hold} $side]
  set name [get_full_name $port]
  if {![dict exists $::async_inputs $name]} {
    return $kind
  }
  set ends [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    timing_fail "$name $edge: the pin has a $side slack but no path"
    return $kind
  }
  set end [lindex $ends 0]
  set path_slack [sta::time_sta_ui [$end slack]]
  if {abs($path_slack - $slack) > 0.01} {
    timing_fail [format "%s %s: worst path slack %.2f ps, pin slack %.2f ps" $name $edge $path_slack $slack]
  }
  set role [$end check_role]
  if {$role in {recovery removal}} {
    return $role
  }
  return $kind
}

# a bound that is still on an input after it was taken off fails the run
proc check_unbound {port} {
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      timing_fail "the set_max_delay from [get_full_name $port] could not be taken off"
    }
  }
}

foreach clock [all_clocks] {
  set source [clock_port $clock]
  set period [get_property $clock period]
  set others [other_clocks $clock]
  if {[llength $others]} {
    set_false_path -from $clock -to $others
  }
  set_input_delay 0 -clock $clock $inputs
  foreach port $bound_ports {
    check_unbound $port
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set slack [pin_value $pin slack_max_$edge]
      if {$slack ne ""} {
        write_line $channel [check_kind $port $edge max $slack] $name $source $edge \
          [format %.2f [expr {$period - $slack}]]
      }
      set slack [pin_value $pin slack_min_$edge]
      if {$slack ne ""} {
        write_line $channel [check_kind $port $edge min $slack] $name $source $edge [format %.2f [expr {-$slack}]]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  if {[llength $others]} {
    unset_path_exceptions -from $clock -to $others
  }
  progress "inputs against $source"
}

# the views hold setup and hold with the SDC's derates, but clock to output and the clock tree without
# them, since the top derates those arcs again
unset_timing_derate

# clock to output, latest and earliest: one search for each clock, edge and side finds the worst path
# to every output at once
foreach clock [all_clocks] {
  set source [clock_port $clock]
  set_output_delay 0 -clock $clock $outputs
  foreach edge {rise fall} {
    foreach {kind side} {output_max max output_min min} {
      set found {}
      foreach end [find_timing_paths -from $clock -${edge}_to $outputs -path_delay $side \
                     -group_path_count [expr {[llength $outputs] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [[$end path] pin]]
        if {![dict exists $found $name]} {
          dict set found $name [sta::time_sta_ui [$end data_arrival_time]]
        }
      }
      foreach port $outputs {
        set name [get_full_name $port]
        if {[dict exists $found $name]} {
          write_line $channel $kind $name $source $edge [format %.2f [dict get $found $name]]
        }
      }
    }
  }
  unset_output_delay -clock $clock $outputs
  progress "outputs from $source"
}

# clock latency to the flip-flops, latest and earliest
foreach clock [all_clocks] {
  set source [clock_port $clock]
  set registers [flip_flop_clock_pins $clock]
  if {![llength $registers]} {
    timing_fail "clock $source reaches no flip-flop"
    continue
  }
  set edge_time [dict create rise 0.0 fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  foreach edge {rise fall} {
    set late {}
    set early {}
    foreach pin $registers {
      lappend late [expr {[get_property $pin arrival_max_$edge] - [dict get $edge_time $edge]}]
      lappend early [expr {[get_property $pin arrival_min_$edge] - [dict get $edge_time $edge]}]
    }
    write_line $channel latency_max $source $source $edge [format %.2f [tcl::mathfunc::max {*}$late]]
    write_line $channel latency_min $source $source $edge [format %.2f [tcl::mathfunc::min {*}$early]]
  }
}
write_line $channel end
close_figures $channel
puts "model figures in $figures_file"
exit $timing_failures
