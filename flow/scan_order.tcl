# Scan chains in clock leaf order
#
# The chains are stitched by location before the clock tree exists, so neighbours on a chain often sit
# on different leaves or behind different gates, and a link between two such flops needs hold buffers
# in shift. Once the tree is built each chain keeps its flops and its ports and is put in order leaf by
# leaf: leaves in the west half of the chain go up, the rest come down, so both ends stay near the scan
# pins, and the flops of each leaf follow nearest first. A synchronizer's first stage stays in front of
# its second stage.

source flow/scan.tcl

proc leaf_net {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flops of the chain from a scan input, and its scan output buffer
proc chain_from {block port_name} {
  set flops {}
  set net [[$block findBTerm $port_name] getNet]
  while {1} {
    # Repair may have put buffers or inverter pairs into a link, so the search runs through them and
    # takes a scan input of the same polarity.
    set next ""
    set buffer ""
    set nets [list $net 0]
    while {[llength $nets] && $next eq "" && $buffer eq ""} {
      set nets [lassign $nets net inverted]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
          set next $inst
        } elseif {[string match scan_out_buffer_* [$inst getName]] && !$inverted} {
          set buffer $inst
        } elseif {[regexp {^BUF} $master]} {
          lappend nets [[$inst getFirstOutput] getNet] $inverted
        } elseif {[regexp {^INV} $master]} {
          lappend nets [[$inst getFirstOutput] getNet] [expr {!$inverted}]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$buffer eq ""} {
    error "the chain from $port_name ends after [llength $flops] flops, at [$net getName], without its scan output buffer"
  }
  list $flops $buffer
}

# A net that drives nothing goes, and with it a buffer that drove only that net
proc remove_unloaded {block net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

proc same_leaf_links {flops} {
  set count 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    if {[leaf_net $first] eq [leaf_net $second]} { incr count }
  }
  return $count
}

proc order_chains_by_leaf {} {
  set block [ord::get_db_block]
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
  set links_before 0
  set links_after 0
  set links 0
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach port $ports {
    lassign [chain_from $block $port] flops buffer
    incr links_before [same_leaf_links $flops]
    incr links [expr {[llength $flops] - 1}]

    set units [chain_units $flops]

    # leaves with their units and centres
    set leaves {}
    foreach unit $units {
      dict lappend leaves [leaf_net [lindex $unit 0]] $unit
    }
    set places {}
    dict for {leaf members} $leaves {
      set xs {}
      set ys {}
      foreach unit $members {
        lassign [inst_centre [lindex $unit 0]] x y
        lappend xs $x
        lappend ys $y
      }
      lappend places [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf]
    }
    set middle [lindex [lsort -integer [lmap place $places { lindex $place 0 }]] [expr {[llength $places] / 2}]]
    set up [lsort -integer -index 1 [lmap place $places { expr {[lindex $place 0] < $middle ? $place : [continue]} }]]
    set down [lsort -integer -decreasing -index 1 [lmap place $places { expr {[lindex $place 0] >= $middle ? $place : [continue]} }]]

    # Each leaf's units nearest first from where the chain stands. A unit can end on another leaf, and the
    # chain then goes on with that leaf's units while it has any, so that the link out of the unit stays
    # within one leaf.
    lassign [inst_centre [lindex $flops 0]] x y
    set sequence [lmap place [concat $up $down] { lindex $place 2 }]
    set order {}
    set current ""
    while {[dict size $leaves]} {
      if {![dict exists $leaves $current]} {
        foreach leaf $sequence {
          if {[dict exists $leaves $leaf]} {
            set current $leaf
            break
          }
        }
      }
      set remaining [dict get $leaves $current]
      set best 0
      set best_distance -1
      set index 0
      foreach unit $remaining {
        lassign [inst_centre [lindex $unit 0]] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      if {[llength $remaining]} {
        dict set leaves $current $remaining
      } else {
        dict unset leaves $current
      }
      lappend order {*}$unit
      lassign [inst_centre [lindex $unit end]] x y
      set current [leaf_net [lindex $unit end]]
    }
    if {[llength $order] != [llength $flops]} { error "$port: [llength $order] flops ordered of [llength $flops]" }

    # stitch again
    set old_nets {}
    foreach flop $flops {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set net [[$block findBTerm $port] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    set input [$buffer findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net

    # nets that only the old chain used
    foreach old [lsort -unique $old_nets] {
      if {[llength [$old getBTerms]]} continue
      set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        remove_unloaded $block $old
      }
    }

    incr links_after [same_leaf_links $order]
    puts $report "$port [string map {scan_in scan_out} $port] [clock_root [lindex $order 0]] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
  close $report
  puts [format "Scan: chains in leaf order, %d of %d links join flops of one leaf, %d before" $links_after $links $links_before]
}
