# Lane bands: each datapath lane is placed in the band of its pins
#
# Lane i's input and output pins lie in band i of eight across the height, so its logic belongs on the
# straight line between them. Each lane gets a region over its band and the whole core width, holding
# every instance named after the lane and every unnamed cell whose logic cone, up to the nearest
# registers, reaches that lane's registers alone.
#
# The placer keeps every other cell out of a region, so the regions stop short of the band edges. The
# channels between them take the other units (the ports, row statistics, scalar unit, sequencer and
# slave), the cells common to several lanes, and the buffers of repair and of the clock tree. Each channel
# is 4.32 um high, and the one at mid-height, where the scalar unit and the row statistics sit, 6.48 um.

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set band [expr {[$die dy] / 8}]

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}

# lanes by name
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[([0-7])\\?\]} [$inst getName] -> lane]} {
    set mask($inst) [expr {1 << $lane}]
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

array set forward [spread forward $lanes]
array set backward [spread backward $lanes]
foreach inst [array names forward] { set cone($inst) $forward($inst) }
foreach inst [array names backward] {
  set cone($inst) [expr {([info exists cone($inst)] ? $cone($inst) : 0) | $backward($inst)}]
}

# One region a band, over the core's width, between half channels. A band need not end on a row, so
# each region is trimmed to whole rows.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_channel [expr {round(2.16 * $dbu)}]
set half_middle [expr {round(3.24 * $dbu)}]
proc on_row {y direction} {
  upvar core core row_height row_height
  set rows [expr {double($y - [$core yMin]) / $row_height}]
  expr {[$core yMin] + $row_height * int($direction eq "up" ? ceil($rows) : floor($rows))}
}
set regions {}
set area 0
for {set lane 0} {$lane < 8} {incr lane} {
  set region [odb::dbRegion_create $block lane_$lane]
  set y0 [on_row [expr {max([$core yMin], round($lane * $band)) + ($lane == 4 ? $half_middle : $half_channel)}] up]
  set y1 [on_row [expr {min([$core yMax], round(($lane + 1) * $band)) - ($lane == 3 ? $half_middle : $half_channel)}] down]
  odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
  lappend regions $region
  set area [expr {$area + double($y1 - $y0) * [$core dx]}]
}

set count [lrepeat 8 0]
foreach inst $lanes {
  set lane [expr {int(log($mask($inst)) / log(2) + 0.5)}]
  [lindex $regions $lane] addInst $inst
  lset count $lane [expr {[lindex $count $lane] + 1}]
}
set common 0
foreach inst [array names cone] {
  set lanes_reached $cone($inst)
  if {$lanes_reached & ($lanes_reached - 1)} {
    incr common
    continue
  }
  set lane [expr {int(log($lanes_reached) / log(2) + 0.5)}]
  [lindex $regions $lane] addInst $inst
  lset count $lane [expr {[lindex $count $lane] + 1}]
}
puts [format "Lane bands: %s instances in bands 0 to 7, %d cells common to several lanes left free, regions %.0f%% of the core" \
  [join $count {, }] $common [expr {100.0 * $area / [$core dx] / [$core dy]}]]
