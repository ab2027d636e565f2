source scripts/timing_design.tcl

set channel [open_figures]
set mode [timing_env TIMING_MODE]
set corner [timing_env TIMING_CORNER]
set design [timing_env TIMING_TOP]
set blocks [timing_env TIMING_BLOCKS none]
if {$blocks eq "none"} {
  set blocks {}
}

# parasitics
# a driver without parasitics counts only where its net has a load: the spare outputs of adders and
# unread inputs have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set first_unannotated ""
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found]} {
    set counted 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    timing_fail "unparsed annotation line: $line"
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    if {$first_unannotated eq ""} {
      set first_unannotated $name
    }
  }
}
if {!$counted} {
  timing_fail "no parasitic annotation report"
}
write_line $channel figure max unannotated_loaded_drivers $unannotated 0 $first_unannotated
progress "parasitics checked"

# slack at every endpoint, by level
# an endpoint belongs to the hardened block whose instance name begins its own name
proc level_of {name} {
  foreach block $::blocks {
    if {[string first $block/ $name] == 0} {
      return $block
    }
  }
  return $::design
}

set worst [dict create]
set counts [dict create setup 0 hold 0]
set tns [dict create setup 0.0 hold 0.0]
set endpoints [sta::endpoints]
if {![llength $endpoints]} {
  timing_fail "no timing endpoints"
}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set level [level_of $name]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack >= 1e29} {
      continue
    }
    set key $check/$level
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name]
    }
    if {$slack < 0} {
      dict incr counts $check
      dict set tns $check [expr {[dict get $tns $check] + $slack}]
    }
  }
}

progress "endpoints read"

foreach check {setup hold} {
  set side [dict get {setup max hold min} $check]
  set overall [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  write_line $channel figure min ${check}_wns [format %.2f $overall] 0 "$mode $corner"
  write_line $channel figure max ${check}_violations [dict get $counts $check] 0 "endpoints below zero"
  write_line $channel info ${check}_tns [format %.2f [dict get $tns $check]] "ps"
  foreach level [concat $design $blocks] {
    if {![dict exists $worst $check/$level]} {
      timing_fail "no $check endpoint in $level"
      continue
    }
    lassign [dict get $worst $check/$level] slack name
    write_line $channel figure min ${check}_wns/$level [format %.2f $slack] 0 $name
  }
}

# scan enable in shift mode, timed from its port
if {$mode eq "shift"} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      timing_fail "no $check path from scan_en"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    write_line $channel figure min scan_en_$check [format %.2f $slack] 0 [get_full_name [get_property $path endpoint]]
  }
  report_checks -from [get_ports scan_en] -path_delay max -digits 2
  report_checks -from [get_ports scan_en] -path_delay min -digits 2
}

# worst paths for the record
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2

write_line $channel end
close_figures $channel
puts "flat timing figures in $figures_file"
exit $timing_failures
