source scripts/timing_design.tcl

set channel [open_figures]
set design [timing_env TIMING_TOP]
set blocks [timing_env TIMING_BLOCKS none]
if {$blocks eq "none"} {
  set blocks {}
}
set insertion_limit [timing_env TIMING_INSERTION_LIMIT]
set skew_limit [timing_env TIMING_SKEW_LIMIT]

# flip-flops of each clock, with the late arrival of the rising edge
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set arrivals {}
  foreach pin [flip_flop_clock_pins $clock] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || abs($late) >= 1e29} {
      timing_fail "clock $source: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $late [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    timing_fail "clock $source reaches no flip-flop"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  write_line $channel info registers/$source [llength $arrivals] "flip-flops"
  write_line $channel figure max insertion/$source [format %.2f $latest] $insertion_limit $latest_pin
  write_line $channel figure max skew/$source [format %.2f [expr {$latest - $earliest}]] $skew_limit \
    "$earliest_pin to $latest_pin"
  set clock_arrivals($source) $arrivals
  progress "clock $source"
}

# inside each hardened block, from the first cell behind its clock pin
# the wire from the block's pin to that cell is left out, and the block's own run gives its size
set block_pin [timing_env TIMING_BLOCK_CLOCK_PIN core_clk]
set block_limit [timing_env TIMING_BLOCK_LIMIT 0]
set list_sinks [timing_env TIMING_LIST_SINKS 0]

proc level_of {name} {
  foreach block $::blocks {
    if {[string first $block/ $name] == 0} {
      return $block
    }
  }
  return $::design
}

if {[llength $blocks]} {
  set block_clock [get_clocks [timing_env TIMING_BLOCK_CLOCK core_clk]]
  set source [get_full_name [lindex [get_property $block_clock sources] 0]]
  foreach block $blocks {
    set net [get_nets -quiet $block/$block_pin]
    if {$net eq ""} {
      timing_fail "no clock net $block/$block_pin"
      continue
    }
    set entry ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[string first $block/ $name] != 0 || [get_property $load is_hierarchical]} {
        continue
      }
      set late [get_property $load arrival_max_rise]
      if {$entry eq "" || $late < $entry} {
        set entry $late
      }
    }
    if {$entry eq ""} {
      timing_fail "no cell behind $block/$block_pin"
      continue
    }
    set latest ""
    foreach item $clock_arrivals($source) {
      lassign $item late name
      if {[string first $block/ $name] == 0} {
        set latest $item
      }
    }
    if {$latest eq ""} {
      timing_fail "no flip-flop of $source inside $block"
      continue
    }
    lassign $latest late name
    write_line $channel figure max insertion/$block [format %.2f [expr {$late - $entry}]] $block_limit \
      "[format %.2f $entry] ps at the block's first clock cell, $name"
    if {$list_sinks} {
      write_line $channel info pin_arrival/$block [format %.2f $entry] "ps at the first clock cell behind $block/$block_pin"
    }
  }

  # the top's own flip-flops of each clock, the blocks' aside, for a tree that serves the blocks' pins apart
  if {$list_sinks} {
    foreach clock [all_clocks] {
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      set own {}
      if {![info exists clock_arrivals($source)]} {
        continue
      }
      foreach item $clock_arrivals($source) {
        if {[level_of [lindex $item 1]] eq $design} {
          lappend own $item
        }
      }
      if {![llength $own]} {
        timing_fail "clock $source: no flip-flop of $design outside the blocks"
        continue
      }
      write_line $channel info top_registers/$source [llength $own] "flip-flops of $design outside the blocks"
      write_line $channel info top_earliest/$source [format %.2f [lindex $own 0 0]] [lindex $own 0 1]
      write_line $channel info top_latest/$source [format %.2f [lindex $own end 0]] [lindex $own end 1]
    }
  }
} else {
  # the design's own clock ports, and the wire from each to its first cell
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    set first ""
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $source]] -filter "direction == input"] {
      set late [get_property $load arrival_max_rise]
      if {$first eq "" || $late < $first} {
        set first $late
      }
    }
    if {$first ne ""} {
      write_line $channel info entry/[get_full_name $source] [format %.2f $first] "ps from the pin to its first cell"
    }
  }
}

report_clock_latency
write_line $channel end
close_figures $channel
puts "clock tree figures in $figures_file"
exit $timing_failures
