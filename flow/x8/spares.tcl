# Spare cells of the eight-lane derivative, placed before the scan chains are stitched
#
# As in the 4-lane block, clusters of spare gates and a spare scan flop on clk are spread over the core,
# here one cluster in each tile of an 8 by 8 grid, whose rows follow the lane bands, and a second one in
# each of the twelve tiles that hold most of the lanes' cells. A tile that holds hclk registers also gets
# a spare flop on hclk. Gate inputs and the flops' D pins are tied low through one tie cell a cluster,
# and gate outputs are left open. The spare flops take scan_en on SE and are stitched into the chains
# of their clock with the other flops, so that an ECO that uses one leaves the chains as they are.
# The gates and tie cells are kept out of repair here; the flops must stay free until the clock tree is
# built (flow/cts_repair.tcl holds them after it).
#
# The lane regions take no other cells, so each cluster stands in the channel at the south edge of its
# band, across the band line, where detailed placement legalizes it.

source flow/scan.tcl

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::core [$::block getCoreArea]
set ::columns 8
set ::rows 8
set extra_clusters 12
set gate_masters {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R}
set flop_master SDFHx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R

set ::tile_width [expr {([$::core xMax] - [$::core xMin]) / $::columns}]
set ::tile_height [expr {([$::core yMax] - [$::core yMin]) / $::rows}]

proc tile_of {inst} {
  set box [$inst getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$::core xMin]) / $::tile_width)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [$::core yMin]) / $::tile_height)}]
  list [expr {min(max($column, 0), $::columns - 1)}] [expr {min(max($row, 0), $::rows - 1)}]
}

# lane cells and hclk registers by tile
set lane_cells {}
set fabric_tiles {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set tile [tile_of $inst]
  if {[string match *g_lane* [$inst getName]]} {
    dict incr lane_cells $tile
  }
  if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] && [clock_root $inst] eq "hclk"} {
    dict set fabric_tiles $tile 1
  }
}

set clusters {}
for {set row 0} {$row < $::rows} {incr row} {
  for {set column 0} {$column < $::columns} {incr column} {
    lappend clusters [list $column $row 0]
  }
}
set busiest [lsort -integer -decreasing -index 1 [lmap {tile count} $lane_cells { list $tile $count }]]
foreach entry [lrange $busiest 0 [expr {$extra_clusters - 1}]] {
  lappend clusters [list {*}[lindex $entry 0] 1]
}

proc spare_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set clock_nets [dict create clk [[$::block findBTerm clk] getNet] hclk [[$::block findBTerm hclk] getNet]]
set scan_enable [[$::block findBTerm scan_en] getNet]
set row_height [[$::db findMaster $flop_master] getHeight]
set band [expr {[[$::block getDieArea] dy] / 8.0}]
set count 0
foreach cluster $clusters {
  lassign $cluster column row second
  set name spare_${column}_${row}_$second
  set x [expr {int([$::core xMin] + ($column + 0.3 + 0.4 * $second) * $::tile_width)}]
  set y [expr {max([$::core yMin], int($row * $band) / $row_height * $row_height - $row_height)}]

  set tie [spare_inst $tie_master ${name}_tie $x $y]
  set low [odb::dbNet_create $::block ${name}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]

  set position [expr {$x + [[$tie getMaster] getWidth]}]
  foreach master $gate_masters {
    set gate [spare_inst $master ${name}_[llength $cells] $position $y]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend cells $gate
    set position [expr {$position + [[$gate getMaster] getWidth]}]
  }

  set clocks [list clk]
  if {[dict exists $fabric_tiles [list $column $row]] && !$second} {
    lappend clocks hclk
  }
  foreach clock $clocks {
    set flop [spare_inst $flop_master ${name}_flop_$clock $x [expr {$y + $row_height}]]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    set x [expr {$x + [[$flop getMaster] getWidth]}]
    incr count
  }

  foreach cell $cells {
    $cell setDoNotTouch 1
    incr count
  }
  $low setDoNotTouch 1
}
puts "Spare cells: $count in [llength $clusters] clusters"
