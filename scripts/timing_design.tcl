set timing_failures 0

proc timing_fail {text} {
  puts "FAIL $text"
  incr ::timing_failures
}

proc timing_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

set timing_start [clock seconds]

proc progress {text} {
  puts "progress [expr {[clock seconds] - $::timing_start}] s: $text"
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "cannot read $file"
  }
  return $file
}

# libraries, netlists and parasitics of one corner
# a session that has read its own design sets timing_loaded first
if {![info exists ::timing_loaded]} {
  # the kit's cells carry timing groups on output ports (warning 1212), which the timer skips
  if {[info commands suppress_msg] ne ""} {
    suppress_msg 1212
  } else {
    suppress_message STA 1212
  }
  foreach library [timing_env TIMING_LIBS] {
    read_liberty [readable $library]
  }
  foreach netlist [timing_env TIMING_NETLISTS] {
    read_verilog [readable $netlist]
  }
  link_design [timing_env TIMING_TOP]
  progress "linked"

  # each entry is a file for the top's own nets, or instance=file for a hardened block
  foreach entry [timing_env TIMING_SPEFS] {
    set at [string first = $entry]
    if {$at < 0} {
      read_spef [readable $entry]
    } else {
      set instance [string range $entry 0 $at-1]
      if {[get_cells -quiet $instance] eq ""} {
        error "no instance $instance for [string range $entry $at+1 end]"
      }
      read_spef -path $instance [readable [string range $entry $at+1 end]]
    }
    progress "read $entry"
  }

  # constraints
  # the model check reads the SDC as the views were written, without the port driver and with the scan
  # pins false rather than held. It reads the port delays as before the tree, because it replaces each
  # one and the timer can neither replace nor unset a delay with a reference pin.
  set ::clock_tree_built 1
  if {[timing_env TIMING_VIEWS 0]} {
    set ::flow_views 1
    set ::flow_scan_free 1
    set ::clock_tree_built 0
  }
  read_sdc [readable [timing_env TIMING_SDC]]
  set_propagated_clock [all_clocks]
}

# flip-flops on the rising edge of a clock, macros and memories aside
proc flip_flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![info exists ::not_flip_flop($master)]} {
      set library_cell [get_lib_cells -quiet */$master]
      set ::not_flip_flop($master) [expr {[get_property $cell is_macro]
        || ($library_cell ne "" && [get_property [lindex $library_cell 0] is_memory])}]
    }
    if {!$::not_flip_flop($master)} {
      lappend pins $pin
    }
  }
  return $pins
}

proc write_line {channel args} {
  puts $channel [join $args \t]
}

# the figure file is written whole or not at all, so that a crash leaves nothing to read
proc open_figures {} {
  set ::figures_file [timing_env TIMING_OUT]
  file mkdir [file dirname $::figures_file]
  file delete -force $::figures_file
  return [open $::figures_file.part w]
}

proc close_figures {channel} {
  close $channel
  file rename -force $::figures_file.part $::figures_file
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
