set results $::env(RESULTS)

read_db $results/final.odb

# taps, fill and decaps have no signal pin and stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
puts "left out: $physical"
write_verilog -remove_cells $physical $results/final.v
