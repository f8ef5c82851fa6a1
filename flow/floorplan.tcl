# Utilization of the frozen outline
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

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Floorplan: cell and memory area %.1f um2 with %d scan twins, die %s, core %s, utilization %.1f%%" \
  $area [dict size $twins] $::env(DIE_AREA) $::env(CORE_AREA) [expr {100.0 * $area / $core_area}]]
