# Placement settings: the derivative's, with more room for the scalar unit at mid-height
source flow/x8/place.tcl

# With the derivative's one free site, global routing at 0.909 ns still ran a track short on two or three
# gcell edges where the scalar unit's multiplier array and its long result wires share mid-height.
if {![info exists scalar_logic] || [llength $scalar_logic] < 1000} {
  error "the derivative's lane script gave no list of the scalar unit's logic"
}
set_placement_padding -instances $scalar_logic -left 2 -right 2
puts "Grade: [llength $scalar_logic] cells of the scalar unit's logic padded by two sites on each side"

# The scalar unit's registers still lay up to 80 um from their logic along the 10.8 um channel at
# mid-height, and their wires left one M6 edge over capacity there. The lane regions of bands 3 and 4
# give the channel two rows each. A region's box can't be resized, so each region is made again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {name edge} {lane_3 top lane_4 bottom} {
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    error "the derivative's lane script gave no single box for $name"
  }
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set members [$region getRegionInsts]
  odb::dbRegion_destroy $region

  if {$edge eq "top"} {
    set y1 [expr {$y1 - 2 * $row_height}]
  } else {
    set y0 [expr {$y0 + 2 * $row_height}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "Grade: %s from %.2f to %.2f um with %d cells" $name [expr {double($y0) / $dbu}] \
    [expr {double($y1) / $dbu}] [llength $members]]
}
