# scan flop swap and chain stitching by location

# every plain flip-flop becomes its scan twin (same drive and Vt); the cleared flops of the reset
# synchronizers have no twin and stay out of the chains
proc swap_scan_flops {enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
      continue
    }
    set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# the scan flops of one clock, split into equal chains and stitched in a serpentine over vertical
# bands, so that each chain starts and ends on the south edge near its own pins; a chain never ends
# on the first stage of a synchronizer, whose output must feed only its second stage
proc stitch_scan_chains {flops inputs outputs band first_stages {tails {}}} {
  set block [ord::get_db_block]
  set chains [llength $inputs]

  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_chain [expr {[llength $placed] / $chains}]
  set longer [expr {[llength $placed] % $chains}]

  # the first chains take one flop more each, so that lengths differ by one at most
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $per_chain + min($chain, $longer)}]
    set finish [expr {($chain + 1) * $per_chain + min($chain + 1, $longer) - 1}]
    set members [lrange $placed $start $finish]
    set width [expr {[ord::microns_to_dbu $band]}]
    set bands {}
    foreach member $members {
      dict lappend bands [expr {[lindex $member 1] / $width}] $member
    }
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $bands]] {
      set column [lsort -integer -index 2 [dict get $bands $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend order {*}[lmap member $column { lindex $member 0 }]
      set upward [expr {!$upward}]
    }

    set last [lindex $order end]
    if {[lsearch -exact $first_stages [$last getName]] >= 0} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set source [$block findNet [lindex $inputs $chain]]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }

    # chains of hardened blocks follow the flops, input pin then output pin
    set end [[lindex $order end] findITerm QN]
    foreach {inst input output} [lindex $tails $chain] {
      set term [$inst findITerm $input]
      release_tie $term
      if {[$end getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] {}} "scan_link_[$inst getName]_$input"]]
        $end connect $net
      }
      $term connect [$end getNet]
      set end [$inst findITerm $output]
    }

    # the RTL ties the scan output low; the tie goes and the chain's last output drives the port
    set port_net [$block findNet [lindex $outputs $chain]]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        remove_if_unused $tie
      }
    }
    set end_net [$end getNet]
    if {$end_net ne "NULL" && [llength [$end_net getITerms]] == 1 && [llength [$end_net getBTerms]] == 0} {
      $end disconnect
      odb::dbNet_destroy $end_net
      set end_net NULL
    }
    if {$end_net eq "NULL"} {
      $end connect $port_net
    } else {
      buffer_scan_output [$end getNet] $port_net [$end getInst] scan_out_buffer_$chain
    }
    lappend lengths [llength $order]
  }
  return $lengths
}

# a last flop that already drives logic reaches its scan output through a buffer
proc buffer_scan_output {from to near name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# an input that the RTL ties off is freed, and a tie cell left without loads goes
proc release_tie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [llength [$net getITerms]] == 1} {
      set tie [$driver getInst]
      $driver disconnect
      remove_if_unused $tie
    }
  }
}

proc remove_if_unused {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}
