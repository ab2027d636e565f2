set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
read_lef $::env(SYNTH_LEFS)

# slvt is priced up so that it stays well under a quarter of the cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# sources
set options [list -top $::env(SYNTH_TOP)]
foreach box [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
  lappend options -blackbox $box
}
# unpacked arrays are named by first index and bit, as the sign-off reader names them
read_rtl {*}$options -arrays bits {*}$::env(SYNTH_FILES)

# registers keep their names, polarity and count, so that the layout pairs with the RTL register by
# register and every flip-flop can take its scan twin
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat $out/synth.v
