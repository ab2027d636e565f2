proc bus {name width {descending 0}} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$descending} {
    set bits [lreverse $bits]
  }
  return $bits
}
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# north and south pins stand on M5 tracks, west and east pins on M4 tracks, one pin every four
# tracks as at the tile
set pin_pitch 0.192
proc place_row {pins edge start step} {
  set position $start
  foreach pin $pins {
    if {$edge in {north south}} {
      set x [on_track $position 0.012 0.048]
      set y [expr {$edge eq "south" ? 0 : $::die_height}]
      place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.3} -force_to_die_boundary
    } else {
      set x [expr {$edge eq "west" ? 0 : $::die_width}]
      set y [on_track $position 0.012 0.048]
      place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.3 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}
proc centred {pins middle step} {
  expr {$middle - ([llength $pins] - 1) * $step / 2}
}

# north edge: channel estimates and elements
# the handshakes and tags meet at the middle of the spine, each data bus runs outwards from them
set north [concat [bus chan_data 256 1] [bus chan_block 9 1] chan_slot chan_carrier chan_ready chan_valid \
  elem_valid elem_ready elem_carrier elem_slot [bus elem_block 9] [bus elem_mod 4] elem_first [bus elem_data 128]]
set middle [expr {[lsearch $north chan_valid] + 0.5}]
place_row $north north [expr {$spine_middle - $middle * $pin_pitch}] $pin_pitch

# south edge: llr words under the reorder SRAMs
set south [concat [bus llr_data 48] llr_valid llr_ready [lrange [bus llr_data 96] 48 end]]
place_row $south south [centred $south $spine_middle $pin_pitch] $pin_pitch

# south edge, west end: clocks and resets, then the static scan controls and the reg_clk chain
set corner {core_clk reg_clk core_rst_n reg_rst_n scan_en scan_mode scan_in[8] scan_out[8]}
place_row $corner south 4.32 1.08

# south edge: core_clk chains under the tile column whose two tiles each chain joins
foreach chain {0 1 2 3 4 5 6 7} {
  set tile [expr {2 * $chain}]
  set box [[$block findInst u_tile_$tile] getBBox]
  set column [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set offset [expr {($chain % 2) ? 4.32 : -4.32}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$column + $offset}] 1.08
}

# register chain
# requests enter on the west edge and leave at exactly the same offsets on the east edge, returns
# the other way, so that two blocks abut; the pins face the middle channel of the wings
set requests [concat chain_in_req chain_in_write [bus chain_in_addr 16] [bus chain_in_wdata 32]]
set forwarded [concat chain_out_req chain_out_write [bus chain_out_addr 16] [bus chain_out_wdata 32]]
set returns [concat chain_ret_in_ack [bus chain_ret_in_rdata 32]]
set answered [concat chain_ret_out_ack [bus chain_ret_out_rdata 32]]
set west [concat $requests $answered]
set middle_channel [expr {$wing_bottom + $row_pitch + $tile_height + $row_channel / 2}]
set start [centred $west $middle_channel $pin_pitch]
place_row $west west $start $pin_pitch
place_row [concat $forwarded $returns] east $start $pin_pitch
