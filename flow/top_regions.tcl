# placement regions
# the element input's cells stay in the north end of the logic column, under the element pins: placed
# freely, its c_init registers went 186 um south of elem_valid, and the path from the pin through the
# lookup missed by 49 ps at placement
proc channel_sram_column {} {
  set boxes {}
  foreach inst [sram_instances] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set widest 0.0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set west [lindex $boxes [expr {$i - 1}] 1]
    set east [lindex $boxes $i 0]
    if {$east - $west > $widest} {
      set widest [expr {$east - $west}]
      set column [list $west $east]
    }
  }
  return $column
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo 1.08
lassign [channel_sram_column] column_west column_east
set north_edge [ord::dbu_to_microns [$core yMax]]
set region_depth 90.0
set region [odb::dbRegion_create $block elem_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu [expr {$column_west + $halo}]] \
  [ord::microns_to_dbu [expr {$north_edge - $region_depth}]] [ord::microns_to_dbu [expr {$column_east - $halo}]] \
  [ord::microns_to_dbu $north_edge]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_feed.u_elem_input.* [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts [format "region elem_input: %d cells in %.3f to %.3f by %.3f to %.3f um" $members \
  [expr {$column_west + $halo}] [expr {$column_east - $halo}] [expr {$north_edge - $region_depth}] $north_edge]
