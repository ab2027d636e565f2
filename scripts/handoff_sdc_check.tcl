foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
set sdc $::env(CHECK_SDC)

# link and constraints; the kit's own Liberty warnings come before and are not counted
sta::redirect_string_begin
set failed [catch {
  link_design $::env(CHECK_TOP)
  read_sdc $sdc
} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  puts "FAIL $sdc: $error"
  exit 1
}

set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
if {[llength $complaints]} {
  puts "FAIL $sdc: [llength $complaints] warnings or errors in the link and read"
  exit 1
}
if {![llength [all_clocks]]} {
  puts "FAIL $sdc: no clock"
  exit 1
}
puts "PASS $sdc: linked and read with no warning, clocks [lmap clock [all_clocks] {get_name $clock}]"
