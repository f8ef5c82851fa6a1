# Placement settings

# Every memory input needs hold buffers at the fast corner, close to its pin, so a soft blockage keeps
# logic out of the 6.48 um in front of each memory's pin edge (the 2.16 um halo and two more halos'
# worth of rows); repair may still fill it.
set block [ord::get_db_block]
set strip [expr {round(6.48 * [$block getDbUnitsPerMicron])}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    incr pins
  }
  if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  }
  $blockage setSoft
}
