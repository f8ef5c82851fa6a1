# Lane bands: each datapath lane is placed in the band of its pins
#
# Lane i's input and output pins lie in band i of eight across the height, so its logic belongs on the
# straight line between them. Each lane gets a region over its band, holding every instance named after
# the lane and every unnamed cell whose logic cone, up to the nearest registers, reaches that lane's
# registers alone and feeds no register outside the lanes.
#
# The placer keeps every other cell out of a region, so the regions stop short of the band edges. The
# channels between them take the other units (the ports, row statistics, scalar unit, sequencer and
# slave), the cells common to several lanes, and the buffers of repair and of the clock tree. Each channel
# is 4.32 um high, and the one at mid-height, where the scalar unit and the row statistics sit, 10.8 um.
#
# Bands 1, 2, 5 and 6 are crossed by the memory groups, whose macros block M1 to M4, so a unit that lies
# on both sides of a group sends its own wires over it on M6, where they meet the memories' pin wires at
# the pin edge. In those bands a lane's region leaves out the part west of the row buffers and the
# groups themselves: the GELU, exponential and norm lanes take the span between the groups, and the
# probability lane the span east of the exponential buffer. The span between the groups must hold three
# units, so its channels are half as high.

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set band [expr {[$die dy] / 8}]

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}

# lanes and their units by name, one bit for each unit of each lane
set units {gelu_lane exp_lane norm_lane prob_lane}
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[([0-7])\\?\]\\?\.u_([a-z_]+)} [$inst getName] -> lane unit]} {
    set index [lsearch -exact $units $unit]
    if {$index < 0} { error "[$inst getName] is in no known lane unit" }
    set mask($inst) [expr {1 << (4 * $lane + $index)}]
    lappend lanes $inst
  }
}

# Unnamed cells take the lanes of the registers in their cones, forward and backward. Clock pins are
# not followed, so a clock gate that feeds several lanes does not join them.
proc spread {direction seeds} {
  upvar mask named
  array set reach {}
  set front {}
  foreach inst $seeds {
    if {![is_boundary $inst]} continue
    set reach($inst) $named($inst)
    lappend front $inst
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set cell [$other getInst]
          if {[info exists named($cell)] || [is_boundary $cell]} continue
          set old [expr {[info exists reach($cell)] ? $reach($cell) : 0}]
          set new [expr {$old | $reach($inst)}]
          if {$new != $old} {
            set reach($cell) $new
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  array get reach
}

# Every other register marks the cells that feed it, which are then shared with a unit outside the lanes
# and left free, such as logic that synthesis shares between a GELU lane and the row statistics.
# The scalar unit's registers get a bit of their own, to find the logic that feeds them alone.
set others {}
foreach inst [$block getInsts] {
  if {[is_boundary $inst] && ![info exists mask($inst)] && ![[$inst getMaster] isBlock]} {
    set mask($inst) [expr {[string match u_nlu.u_scalar.* [$inst getName]] ? 1 << 33 : 1 << 32}]
    lappend others $inst
  }
}
array set forward [spread forward $lanes]
array set backward [spread backward [concat $lanes $others]]
foreach inst [array names forward] { set cone($inst) $forward($inst) }
foreach inst [array names backward] {
  set cone($inst) [expr {([info exists cone($inst)] ? $cone($inst) : 0) | $backward($inst)}]
}

# Keep-outs of the memories in x: the pin channel of flow/place.tcl on the pin edge, the halo on the other
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(6.48 * $dbu)}]
set halo [expr {round(2.16 * $dbu)}]
set macros {}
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
  set west_pins [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2}]
  lappend macros [list [expr {[$box xMin] - ($west_pins ? $strip : $halo)}] [$box yMin] \
    [expr {[$box xMax] + ($west_pins ? $halo : $strip)}] [$box yMax]]
}

# The row buffers' register columns are kept out of the lanes too.
lappend macros {*}$::memory_register_columns

# One region a band, over the core's width, between half channels. A band need not end on a row, so
# each region is trimmed to whole rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_channel [expr {round(2.16 * $dbu)}]
set half_middle [expr {round(5.40 * $dbu)}]
set half_crossed [expr {round(1.08 * $dbu)}]
proc on_row {y direction} {
  upvar core core row_height row_height
  set rows [expr {double($y - [$core yMin]) / $row_height}]
  expr {[$core yMin] + $row_height * int($direction eq "up" ? ceil($rows) : floor($rows))}
}
set regions {}
set east_regions {}
set area 0
for {set lane 0} {$lane < 8} {incr lane} {
  set band_low [expr {max([$core yMin], round($lane * $band))}]
  set band_high [expr {min([$core yMax], round(($lane + 1) * $band))}]
  set y0 [on_row [expr {$band_low + ($lane == 4 ? $half_middle : $half_channel)}] up]
  set y1 [on_row [expr {$band_high - ($lane == 3 ? $half_middle : $half_channel)}] down]

  # the memory groups' keep-outs that the band's region meets, west to east
  set blocked {}
  foreach box $macros {
    lassign $box x0 box_y0 x1 box_y1
    if {$box_y0 < $y1 && $box_y1 > $y0} { lappend blocked [list $x0 $x1] }
  }
  set region [odb::dbRegion_create $block lane_$lane]
  lappend regions $region
  if {![llength $blocked]} {
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
    lappend east_regions $region
    set area [expr {$area + double($y1 - $y0) * [$core dx]}]
    continue
  }
  set west_end [tcl::mathfunc::max {*}[lmap span $blocked {
    expr {[lindex $span 0] < [$core dx] / 2 ? [lindex $span 1] : [$core xMin]}}]]
  set east_start [tcl::mathfunc::min {*}[lmap span $blocked {
    expr {[lindex $span 0] >= [$core dx] / 2 ? [lindex $span 0] : [$core xMax]}}]]
  set east_end [tcl::mathfunc::max {*}[lmap span $blocked {
    expr {[lindex $span 0] >= [$core dx] / 2 ? [lindex $span 1] : [$core xMin]}}]]
  set y0 [on_row [expr {$band_low + $half_crossed}] up]
  set y1 [on_row [expr {$band_high - $half_crossed}] down]
  odb::dbBox_create $region $west_end $y0 $east_start $y1
  set east [odb::dbRegion_create $block lane_${lane}_east]
  odb::dbBox_create $east $east_end $y0 [$core xMax] $y1
  lappend east_regions $east
  set area [expr {$area + double($y1 - $y0) * ($east_start - $west_end + [$core xMax] - $east_end)}]
  puts [format "Lane bands: band %d crossed by memories, lanes between %.2f and %.2f um and east of %.2f um" \
    $lane [expr {double($west_end) / $dbu}] [expr {double($east_start) / $dbu}] [expr {double($east_end) / $dbu}]]
}

# A cell joins its lane's region, and in a crossed band a probability lane's cell the east one. A cell
# of several units of one lane stays with the lane.
proc region_of {bits} {
  upvar regions regions east_regions east_regions units units
  set index [expr {int(log($bits) / log(2) + 0.5)}]
  set lane [expr {$index / 4}]
  if {$bits & ($bits - 1)} { return [list $lane [lindex $regions $lane]] }
  set unit [lindex $units [expr {$index % 4}]]
  list $lane [lindex [expr {$unit eq "prob_lane" ? $east_regions : $regions}] $lane]
}
proc lanes_of {bits} {
  set lanes 0
  for {set lane 0} {$lane < 8} {incr lane} {
    if {($bits >> (4 * $lane)) & 15} { set lanes [expr {$lanes | (1 << $lane)}] }
  }
  return $lanes
}

# The scalar unit's multiplier is a dense array of adders at mid-height, whose wires ran one track short
# of the adjusted capacity there, once with no free site beside its cells and again with one (run 045).
# Its logic keeps two free sites on each side in placement, as the grade's does.
set scalar_logic {}
foreach inst [array names backward] {
  if {$backward($inst) == (1 << 33) && ![info exists forward($inst)]} {
    lappend scalar_logic [$inst getName]
  }
}
set_placement_padding -instances $scalar_logic -left 2 -right 2
puts "Lane bands: [llength $scalar_logic] cells of the scalar unit's logic padded by two sites on each side"

set count [lrepeat 8 0]
foreach inst $lanes {
  lassign [region_of $mask($inst)] lane region
  $region addInst $inst
  lset count $lane [expr {[lindex $count $lane] + 1}]
}
set common 0
set shared 0
foreach inst [array names cone] {
  if {$cone($inst) >> 32} {
    if {$cone($inst) & 0xffffffff} { incr shared }
    continue
  }
  set lanes_reached [lanes_of $cone($inst)]
  if {$lanes_reached & ($lanes_reached - 1)} {
    incr common
    continue
  }
  set lane [expr {int(log($lanes_reached) / log(2) + 0.5)}]
  set bits [expr {$cone($inst) & (15 << (4 * $lane))}]
  if {$bits & ($bits - 1)} {
    set region [lindex $regions $lane]
  } else {
    lassign [region_of $bits] lane region
  }
  $region addInst $inst
  lset count $lane [expr {[lindex $count $lane] + 1}]
}
puts [format "Lane bands: %s instances in bands 0 to 7, %d cells common to several lanes and %d shared with other units left free, regions %.0f%% of the core" \
  [join $count {, }] $common $shared [expr {100.0 * $area / [$core dx] / [$core dy]}]]
