# Memory placement from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

# A memory's pins all lie on its west edge. In each 2x2 group the west column keeps them facing west and
# the east column is mirrored to face east, so the two stand back to back.
# instance pattern, group, column, half
set plan {
  {*row_buffer_a?u_sram_lo?u_macro west west south}
  {*row_buffer_b?u_sram_lo?u_macro west east south}
  {*row_buffer_a?u_sram_hi?u_macro west west north}
  {*row_buffer_b?u_sram_hi?u_macro west east north}
  {*gamma_beta?u_sram_gamma?u_macro east west south}
  {*gamma_beta?u_sram_beta?u_macro east west north}
  {*exp_buffer?u_sram_lo?u_macro east east south}
  {*exp_buffer?u_sram_hi?u_macro east east north}
}

# The groups stand a little past the middle of their thirds, which leaves the input port, GELU lanes and
# row statistics west of the row buffers, and the probability lanes and output port east of the exponential buffer.
set group_centre(west) [expr {0.55 * $width / 3.0}]
set group_centre(east) [expr {$width - 0.55 * $width / 3.0}]

# Origins snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), with one offset below.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set placed 0
  foreach entry $plan {
    lassign $entry pattern group column half
    if {![string match $pattern $name]} continue
    if {$column eq "west"} {
      # Unmirrored, the pins would lie on an M5 track, and the router then lands a via on every pin and
      # shorts neighbours on that track. Half an M5 pitch (0.024 um) puts them between tracks, as on
      # the mirrored column, so they are reached on M4.
      set x [expr {floor(($group_centre($group) - $macro_width) / 0.432) * 0.432 + 0.024}]
      set orientation R0
    } else {
      set x [expr {ceil($group_centre($group) / 0.432) * 0.432}]
      set orientation MY
    }
    set quarter [expr {$half eq "south" ? 0.25 : 0.75}]
    set y [expr {round(($quarter * $height - $macro_height / 2.0) / 2.16) * 2.16}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set placed 1
  }
  if {!$placed} { error "no place planned for memory $name" }
}
