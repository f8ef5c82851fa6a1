# Scan chains gathered by clock leaf
#
# The chains are stitched by location before the clock tree exists, so the flops of one leaf end up on
# several chains, and the chains cross between leaves about 1,900 times. A link between two leaves needed
# a hold buffer in shift five times as often as a link within one (run 031). Once the tree is built, each
# leaf's flops move to the chain of their clock that holds most of them, as long as that chain stays
# within its length limit, and flow/scan_order.tcl then puts every chain in leaf order. A synchronizer's
# first stage and its second stage move together.

set block [ord::get_db_block]
set limit $::env(SCAN_MAX_CHAIN)
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]

# chains, their scan output buffers and their units, by clock
set chains_of_clock [dict create]
set crossings_before 0
foreach port $ports {
  lassign [chain_from $block $port] flops buffer
  set output_buffer($port) $buffer
  set units_of($port) [chain_units $flops]
  set old_flops($port) $flops
  incr crossings_before [expr {[llength $flops] - 1 - [same_leaf_links $flops]}]
  dict lappend chains_of_clock [clock_root [lindex $flops 0]] $port
}

set moved 0
dict for {clock chain_ports} $chains_of_clock {
  # flops of each leaf on each chain
  set leaves [dict create]
  set count_on [dict create]
  foreach port $chain_ports {
    foreach unit $units_of($port) {
      set leaf [leaf_net [lindex $unit 0]]
      dict lappend leaves $leaf $unit
      dict incr count_on [list $leaf $port] [llength $unit]
    }
  }

  # Larger leaves choose first. A leaf goes to the chain that holds most of its flops and has room for
  # all of them, else to the chain with most room.
  set sizes {}
  dict for {leaf units} $leaves {
    lappend sizes [list $leaf [llength [concat {*}$units]]]
  }
  foreach port $chain_ports {
    set length($port) 0
    set new_units($port) {}
  }
  foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    lassign $entry leaf size
    set choices [lsort -integer -decreasing -index 1 [lmap port $chain_ports {
      list $port [expr {[dict exists $count_on [list $leaf $port]] ? [dict get $count_on [list $leaf $port]] : 0}]}]]
    set chosen ""
    foreach choice $choices {
      lassign $choice port held
      if {$length($port) + $size <= $limit} {
        set chosen $port
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex [lsort -integer -index 1 [lmap port $chain_ports { list $port $length($port) }]] 0 0]
      if {$length($chosen) + $size > $limit} { error "scan leaves: no chain of $clock has room for leaf $leaf ($size flops)" }
    }
    set held [expr {[dict exists $count_on [list $leaf $chosen]] ? [dict get $count_on [list $leaf $chosen]] : 0}]
    incr moved [expr {$size - $held}]
    incr length($chosen) $size
    lappend new_units($chosen) {*}[dict get $leaves $leaf]
  }

  # stitch each chain with its new flops; flow/scan_order.tcl orders them next
  foreach port $chain_ports {
    if {![llength $new_units($port)]} { error "scan leaves: chain $port of $clock would be empty" }
    foreach flop $old_flops($port) {
      [$flop findITerm SI] disconnect
    }
  }
  foreach port $chain_ports {
    set old_nets {}
    set net [[$block findBTerm $port] getNet]
    foreach flop [concat {*}$new_units($port)] {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    set input [$output_buffer($port) findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net
    foreach old $old_nets {
      if {$old eq "NULL" || [llength [$old getBTerms]]} continue
      if {![llength [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
        remove_unloaded $block $old
      }
    }
  }
}

# Links that repair had buffered and that no chain uses now. A removal can take a buffer in front of it
# along, so the nets are found again by name.
set dead {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  if {![llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
    lappend dead [$output getName]
  }
}
foreach name $dead {
  set net [$block findNet $name]
  if {$net ne "NULL"} { remove_unloaded $block $net }
}

set crossings_after 0
foreach port $ports {
  lassign [chain_from $block $port] flops buffer
  if {[llength $flops] > $limit} { error "scan leaves: $port holds [llength $flops] flops, over $limit" }
  incr crossings_after [expr {[llength $flops] - 1 - [same_leaf_links $flops]}]
}
puts "Scan: $moved flops moved to the chain that holds most of their leaf, [llength $dead] unused link buffers removed,\
  links between leaves $crossings_before before and $crossings_after after, before leaf order"
