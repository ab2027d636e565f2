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

foreach clock [all_clocks] {
  set source [clock_port $clock]
  set period [get_property $clock period]
  set others [other_clocks $clock]
  if {[llength $others]} {
    set_false_path -from $clock -to $others
  }
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set slack [pin_value $pin slack_max_$edge]
      if {$slack ne ""} {
        write_line $channel setup $name $source $edge [format %.2f [expr {$period - $slack}]]
      }
      set slack [pin_value $pin slack_min_$edge]
      if {$slack ne ""} {
        write_line $channel hold $name $source $edge [format %.2f [expr {-$slack}]]
      }
    }
  }
  unset_input_delay $inputs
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
  unset_output_delay $outputs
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
