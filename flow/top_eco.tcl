# ECO on the routed top: hold repair on the sign-off extraction of the routed database, with only the new
# and resized cells moved and only their nets routed again.
#
# ECO_SPEF names the sign-off extraction with CORNER for SS or FF; without it the router's own extraction
# is used. ECO_HOLD_MARGIN is the margin in ps that the repair leaves at each end.
source flow/platform.tcl
set results $::env(RESULTS)
set_thread_count 8

# a second round starts from the first round's database where the layout asks for one
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "route"}]
set finish [expr {[info exists ::env(ECO_FINISH)] ? $::env(ECO_FINISH) : "final"}]
read_db $results/$start.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]

proc eco_parasitics {} {
  global platform
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    foreach {corner name} {slow SS fast FF} {
      set spef [string map [list CORNER $name] $::env(ECO_SPEF)]
      if {![file exists $spef]} {
        error "no sign-off parasitics at $spef"
      }
      read_spef -corner $corner $spef
    }
  } else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
}

proc eco_report {file} {
  report_worst_slack -max -digits 2 > $file
  report_worst_slack -min -digits 2 >> $file
  report_tns -digits 2 >> $file
}

eco_parasitics
eco_report $results/eco_before.txt
report_checks -path_delay min -group_path_count 20 -digits 2 > $results/eco_before_hold.txt

# every cell that is there before the repair, with its place and size
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# an input port that an earlier repair left driving logic directly gets a buffer again, kept out of the
# repairs below, because sign-off wants a buffer between every port and its logic
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $inst setDoNotTouch 1
      set_dont_touch [get_cells [$inst getName]]
      puts "port [$term getName]: buffer [$inst getName] put back"
    }
  }
}

repair_timing -hold -hold_margin $margin

# setup ends that the sign-off extraction reads as missed, where the layout asks for it; a margin covers
# what sign-off's own timing reads worse than this session on the same extraction
if {[info exists ::env(ECO_SETUP)]} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# spare cells for later metal-only fixes, where the layout asks for them; they are placed with the repair's
# cells and their tie nets are routed with the touched nets
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  source $::env(SPARES)
}

# only cells that the repair added or resized move; the rest stay where they were
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires, and are routed again
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[info exists before($name)]} {
    lassign $before($name) master x y
    lassign [$inst getLocation] nx ny
    set changed [expr {$master ne [$inst getMaster] || $x != $nx || $y != $ny}]
  } else {
    incr added
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
} else {
  # nothing was changed, so the routed wires stand as they are
  close [open $results/eco_drc.rpt w]
}

# fill, in both flavours, as in routing
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $results/$finish.odb
write_def $results/$finish.def

# reports on the router's extraction of the patched layout
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
eco_report $results/eco_after.txt
report_checks -path_delay min -group_path_count 20 -digits 2 > $results/eco_after_hold.txt
report_design_area > $results/eco_area.txt
