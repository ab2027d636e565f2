set block [ord::get_db_block]

# scan flops by clock
set reg_names [lmap cell [all_registers -clock reg_clk -cells] { get_full_name $cell }]
set core_flops {}
set reg_flops {}
set first_stages {}
foreach cell [get_cells -filter {ref_name =~ SDFH*}] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$name in $reg_names} {
    lappend reg_flops $inst
  } else {
    lappend core_flops $inst
  }
  if {[string match {*_sync.first$*} $name]} {
    lappend first_stages $name
  }
}

# core_clk chains
# chain c takes a share of the top's flops and then the two chains of tiles 2c + 1 and 2c, north
# tile first, so that it ends on the tile nearer its pins on the south edge; the shares are cut from
# west to east, so the chains are taken in the order of their tile columns
set order {}
for {set chain 0} {$chain < 8} {incr chain} {
  set box [[$block findInst u_tile_[expr {2 * $chain}]] getBBox]
  lappend order [list $chain [expr {[$box xMin] + [$box xMax]}]]
}
set inputs {}
set outputs {}
set tails {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $order]] {
  set chain [lindex $entry 0]
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
  set segments {}
  foreach tile [list [expr {2 * $chain + 1}] [expr {2 * $chain}]] {
    set inst [$block findInst u_tile_$tile]
    lappend segments $inst {scan_in[0]} {scan_out[0]} $inst {scan_in[1]} {scan_out[1]}
  }
  lappend tails $segments
}
set core_lengths [stitch_scan_chains $core_flops $inputs $outputs 6.0 $first_stages $tails]
puts "scan chains on core_clk ([join $inputs {, }]): $core_lengths top flops, then two tiles each"

# reg_clk chain
set reg_lengths [stitch_scan_chains $reg_flops {scan_in[8]} {scan_out[8]} 6.0 $first_stages]
puts "scan chain on reg_clk: $reg_lengths flops"
