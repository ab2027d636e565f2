set timing_loaded 1
source scripts/timing_design.tcl

proc read_text {file} {
  set channel [open [readable $file]]
  set text [read $channel]
  close $channel
  return $text
}

# reg_clk as the functional constraints give it
set sdc_file [timing_env HOP_SDC]
set sdc [read_text $sdc_file]
proc sdc_value {pattern what} {
  if {![regexp -line -- $pattern $::sdc -> value]} {
    error "no $what in $::sdc_file"
  }
  return $value
}
set period [sdc_value {^create_clock -name reg_clk -period ([0-9.]+) } "reg_clk period"]
set setup_uncertainty [sdc_value {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks reg_clk\]$} \
  "reg_clk setup uncertainty"]
set hold_uncertainty [sdc_value {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks reg_clk\]$} \
  "reg_clk hold uncertainty"]
set early_derate [sdc_value {^set_timing_derate -early -cell_delay ([0-9.]+)$} "early cell derate"]
set late_derate [sdc_value {^set_timing_derate -late -cell_delay ([0-9.]+)$} "late cell derate"]

# the block's own latency to its flip-flops, which its arcs already hold; read for the record
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced braces"
}

proc view_latency {file} {
  set text [read_text $file]
  if {![regexp -indices {pin\s*\(\s*"?reg_clk"?\s*\)\s*\{} $text where]} {
    error "no pin reg_clk in $file"
  }
  set group [string range $text [lindex $where 0] [group_end $text [lindex $where 0]]]
  set latency {}
  foreach kind {min max} {
    set value ""
    set at 0
    while {[regexp -indices -start $at {timing\s*\(\s*\)\s*\{} $group found]} {
      set end [group_end $group [lindex $found 0]]
      set timing [string range $group [lindex $found 0] $end]
      if {[regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;" $timing]
          && [regexp {cell_rise\s*\([^)]*\)\s*\{[^\}]*values\s*\(\s*"\s*([-0-9.eE+]+)} $timing -> value]} {
        break
      }
      set at $end
    }
    if {$value eq ""} {
      error "no ${kind}_clock_tree_path arc on reg_clk in $file"
    }
    lappend latency [format %.2f $value]
  }
  return $latency
}

# views
set views [dict create slow [timing_env HOP_SLOW] fast [timing_env HOP_FAST]]
define_corners slow fast
dict for {corner file} $views {
  read_liberty -corner $corner [readable $file]
}

# two instances abutted west to east
set cell [timing_env HOP_CELL catshark]
set master [lindex [get_lib_cells -quiet */$cell] 0]
if {$master eq ""} {
  error "no cell $cell in the views"
}
set figures_dir [file dirname [timing_env TIMING_OUT]]
file mkdir $figures_dir
set shell [open $figures_dir/chain_hop.v w]
puts $shell "module chain_hop (reg_clk);\n  input reg_clk;\nendmodule"
close $shell
read_verilog $figures_dir/chain_hop.v
link_design chain_hop
make_instance west $master
make_instance east $master

set names {}
foreach port [get_lib_pins -quiet */$cell/*] {
  dict set names [get_property $port name] 1
}
if {![dict exists $names reg_clk]} {
  error "the views have no pin reg_clk"
}
connect_pin reg_clk west/reg_clk
connect_pin reg_clk east/reg_clk

# each bit of a bus is wired alone; the bus's own name is left out
set bases {}
foreach name [dict keys $names] {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
    dict set bases $base 1
  }
}
set hops {request {west chain_out_ east chain_in_} return {east chain_ret_out_ west chain_ret_in_}}
set ends {request {} return {}}
set wired {}
foreach name [lsort -dictionary [dict keys $names]] {
  if {[dict exists $bases $name]} {
    continue
  }
  dict for {hop sides} $hops {
    lassign $sides driver output receiver input
    if {[string first $output $name] != 0} {
      continue
    }
    set partner $input[string range $name [string length $output] end]
    if {![dict exists $names $partner]} {
      error "$name has no partner $partner in the views"
    }
    set net ${hop}_[string range $name [string length $output] end]
    make_net $net
    connect_pin $net $driver/$name
    connect_pin $net $receiver/$partner
    dict lappend ends $hop [get_pins $receiver/$partner]
    dict set wired $partner 1
  }
}
foreach name [dict keys $names] {
  if {[regexp {^chain_(ret_)?in_} $name] && ![dict exists $bases $name] && ![dict exists $wired $name]} {
    error "$name has no partner driving it in the views"
  }
}
dict for {hop pins} $ends {
  if {[llength $pins] == 0} {
    error "no $hop pins in the views"
  }
}
progress "[llength [dict get $ends request]] request and [llength [dict get $ends return]] return pins wired"

# constraints
# no wire lies between the instances and both clock pins see the same edge, since the modem balances
# its spine on the views' latency and the instances are alike
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks reg_clk]
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate

# worst path of each hop
set channel [open_figures]
set directions {request west_to_east return east_to_west}
foreach {check delay corner} {setup max slow hold min fast} {
  dict for {hop direction} $directions {
    set pins [dict get $ends $hop]
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins \
      -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]

    # every receiving pin must carry a check, or a pin without one would drop out unseen
    set checked {}
    set path ""
    foreach candidate $paths {
      dict set checked [get_full_name [get_property $candidate endpoint]] 1
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    set unchecked {}
    foreach pin $pins {
      if {![dict exists $checked [get_full_name $pin]]} {
        lappend unchecked [get_full_name $pin]
      }
    }
    if {[llength $unchecked]} {
      error "$check $direction: [llength $unchecked] of [llength $pins] pins without a check: [lrange $unchecked 0 4]"
    }
    set slack [format %.2f [get_property $path slack]]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts "$check $direction ($corner view): worst slack $slack ps, $from to $to"
    write_line $channel figure min $check/$direction $slack 0 \
      "$corner view, $from to $to, reg_clk [format %.2f $period] ps"
    report_checks -path_delay $delay -corner $corner -to [dict get $ends $hop] -format full_clock_expanded \
      -fields {slew cap} -digits 2
  }
}
dict for {corner file} $views {
  lassign [view_latency $file] low high
  write_line $channel info latency/$corner "$low to $high" "ps of reg_clk to the flip-flops, inside the view's arcs"
}
write_line $channel end
close_figures $channel
