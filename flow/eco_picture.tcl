set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the grid is left out of the picture, where it would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# the ECO's cone cells and the spares, over the cells alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
select -type Inst -name "spare_*" -highlight 0
select -type Inst -name "eco_*" -highlight 1

# an image without an area fails to write off screen
save_image -width $::env(WIDTH) -area {180 0 360 270} $::env(IMAGE)
exit
