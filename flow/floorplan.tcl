# Die and core size from the netlist
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization counts the cells with their scan twins, plus the memories, over the core.
set twins [scan_flops $block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins $inst]} { set master [dict get $twins $inst] }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The die is 1/CORE_ASPECT_RATIO times as wide as it is tall, with CORE_MARGIN on every side:
# (h/a - 2m)(h - 2m) = area/u, solved for the die height h and rounded to whole rows.
set core_target [expr {$area * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$die_height / $aspect}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cell and memory area %.1f um2 with %d scan twins, die %s, core %s, utilization %.1f%%" \
  $area [dict size $twins] $::env(DIE_AREA) $::env(CORE_AREA) [expr {100.0 * $area / ($core_width * $core_height)}]]
