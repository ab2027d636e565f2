add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 (crossing the SRAMs' M4 rails), M6 and M7; the M7 straps are the
# block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays between M6 and M7 break the V6 cut spacing rule, so the cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# tiles
# the core grid stays off the tiles up to M5, and the M6 straps join the tiles' M5 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $::tile_master -orient {R0 MY} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
