set platform $::env(PLATFORM_DIR)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}

# the layout as it stands, with the flow's own wire estimate
read_def $::env(TIMING_DEF)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(TIMING_SPEF)
write_verilog $::env(TIMING_NETLIST)
