source flow/platform.tcl
set results $::env(RESULTS)

read_db $results/final.odb
set ::clock_tree_built 1

# sign-off parasitics of every corner (HANDOFF_SPEF names them with CORNER for SS, TT or FF)
foreach corner $corners {
  set spef_corner [dict get {slow SS typical TT fast FF} $corner]
  set spef [string map [list CORNER $spef_corner] $::env(HANDOFF_SPEF)]
  if {![file exists $spef]} {
    error "no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# the mode's SDC as sign-off reads it, with the port budgets resolved against this layout's clock
# arrival, written out as plain commands
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $sdc

# write_sdc names the slow corner's library in each set_driving_cell, which no other corner loads, so
# the name is dropped and every corner finds its own BUFx2
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
