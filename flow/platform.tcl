set platform $::env(PLATFORM_DIR)

# level names, release 1.0's unless the derivative's are given
set top_design [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "catshark"}]
set tile_master [expr {[info exists ::env(TILE_DESIGN)] ? $::env(TILE_DESIGN) : "catshark_tile"}]
set libraries $platform/lib/NLDM

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}

# slow and fast corners, LVT and SLVT; a timing view takes one corner a session
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach lib [expr {[info exists ::env(MACRO_LIBS_$process)] ? $::env(MACRO_LIBS_$process) : ""}] {
    read_liberty -corner $corner $lib
  }
}

# cells kept out of repair
# DFFHQx4 has no scan twin, and the weakest sizes crowd the pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL*}

# slvt share of the placed cells, taps and fill aside
proc report_vt_share {file} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set text [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  puts $text
  set channel [open $file w]
  puts $channel $text
  close $channel
}
