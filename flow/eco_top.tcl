# functional ECO on release 1.0's final routed top: the changed registers' fan-in cones of the patched
# netlist are copied in, the gates that no longer drive anything are swept, the new cells and the spare cells
# are placed in free sites with every 1.0 cell locked, and only the touched nets are routed again.
#
# START_DB is 1.0's final database, ECO_CONES the cones written by scripts/eco_cones.py and SPARES the
# script that adds the spare cells.
source flow/platform.tcl
set results $::env(RESULTS)
set_thread_count 8

read_db $::env(START_DB)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

# 1.0 as it stands
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# registers by their RTL name, without the synthesis suffix and the database's escapes
array set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    set registers([string map {\\ {}} $base]) $inst
  }
}

source $::env(ECO_CONES)

# nets that gain or lose a connection; their wires are removed and routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc endpoint_net {kind args} {
  global block registers eco_nets
  switch -- $kind {
    net {
      set name [lindex $args 0]
      if {![info exists eco_nets($name)]} {
        set eco_nets($name) [odb::dbNet_create $block $name]
      }
      return $eco_nets($name)
    }
    register {
      lassign $args name pin
      if {![info exists registers($name)]} {
        error "register $name of the patched netlist is not in the database"
      }
      set net [[$registers($name) findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "register $name has no net on $pin"
      }
      return $net
    }
    port {
      set term [$block findBTerm [lindex $args 0]]
      if {$term eq "NULL"} {
        error "no port [lindex $args 0]"
      }
      return [$term getNet]
    }
    default {
      error "cone endpoint $kind $args is not handled"
    }
  }
}

# new cells of the cones
array set eco_nets {}
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name ($master) could not be made"
  }
  foreach pin $pins {
    set net [endpoint_net {*}[lrange $pin 1 end]]
    [$inst findITerm [lindex $pin 0]] connect $net
    touch $net
  }
  lappend added $inst
}

# each changed register takes its new data input; what drove the old one is kept for the sweep
set dropped {}
foreach entry $eco_registers {
  lassign $entry name endpoint
  set term [$registers($name) findITerm D]
  set old [$term getNet]
  $term disconnect
  set net [endpoint_net {*}$endpoint]
  $term connect $net
  touch $net
  lappend dropped $old
}

# sweep: a logic cell whose outputs drive nothing goes, and so do the nets it leaves empty
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set swept 0
set swept_names {}
set gone {}
while {[llength $dropped] > 0} {
  set net [lindex $dropped 0]
  set dropped [lrange $dropped 1 end]
  if {[dict exists $gone $net]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    touch $net
    continue
  }
  foreach term $drivers {
    set inst [$term getInst]
    if {![is_logic $inst]} {
      continue
    }
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getSigType] eq "SIGNAL" && ![$input isOutputSignal] && [$input getNet] ne "NULL"} {
        lappend dropped [$input getNet]
      }
    }
    lappend swept_names [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    dict set gone $net 1
    odb::dbNet_destroy $net
  } else {
    touch $net
  }
}

# a start point for each new cell: the mean of the cells it connects, found by relaxation from the
# registers that the cones feed
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set spot {}
set seed_x 0
set seed_y 0
foreach entry $eco_registers {
  lassign [centre $registers([lindex $entry 0])] x y
  set seed_x [expr {$seed_x + $x}]
  set seed_y [expr {$seed_y + $y}]
}
set seed_x [expr {$seed_x / [llength $eco_registers]}]
set seed_y [expr {$seed_y / [llength $eco_registers]}]
foreach inst $added {
  set spot([$inst getName]) [list $seed_x $seed_y]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[info exists spot([$peer getName])]} {
          lassign $spot([$peer getName]) x y
        } else {
          lassign [centre $peer] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set spot([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign $spot([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# every 1.0 cell is locked while the new cells and the spares find free sites
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(SPARES)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# no 1.0 cell may have moved or changed
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    continue
  }
  incr kept
  lassign $before($name) master x y
  lassign [$inst getLocation] nx ny
  if {$master ne [[$inst getMaster] getName] || $x != $nx || $y != $ny} {
    incr moved
    puts "moved: $name"
  }
}
if {$moved > 0} {
  error "$moved cells of 1.0 moved or changed"
}

# nets of every new cell, the spares' tie nets among them
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    foreach term [$inst getITerms] {
      touch [$term getNet]
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set count_added [expr {[llength [$block getInsts]] - $kept}]
set channel [open $results/eco_changes.txt w]
puts $channel "cells added: $count_added ([llength $added] in the cones, the rest spares and their ties)"
puts $channel "cells removed: $swept"
puts $channel "cells of 1.0 moved: $moved"
puts $channel "nets routed again: [dict size $touched]"
foreach name [lsort $swept_names] {
  puts $channel "removed: $name"
}
close $channel
puts "ECO: $count_added cells added, $swept removed, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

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

write_db $results/final.odb
write_def $results/final.def

# reports on the router's extraction
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 2 > $results/eco_after.txt
report_worst_slack -min -digits 2 >> $results/eco_after.txt
report_tns -digits 2 >> $results/eco_after.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 10 -digits 2 \
  > $results/eco_paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 10 -digits 2 \
  >> $results/eco_paths.txt
report_design_area > $results/eco_area.txt
