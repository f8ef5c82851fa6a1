# Scan chains stitched by location
source flow/scan.tcl
set block [ord::get_db_block]
set limit $::env(SCAN_MAX_CHAIN)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove the buffers and tie cell left driving nothing once a scan output is taken off them
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set root [clock_root $inst]
  if {$root eq ""} { error "scan flop [$inst getName] has no clock port behind it" }
  dict lappend domains $root $inst
}

# Flops that feed one flop and nothing else (synchronizer stages above all) stay next to it in the
# chain, so that no chain ends on a synchronizer's first stage.
set next {}
set has_previous {}
dict for {root flops} $domains {
  foreach flop $flops {
    set other [follower $flop]
    if {$other eq "" || [dict exists $has_previous $other] || [clock_root $other] ne $root} continue

    # Flops that feed each other in a ring are left apart, so that every unit has a first flop.
    set walker $other
    while {[dict exists $next $walker] && $walker ne $flop} { set walker [dict get $next $walker] }
    if {$walker eq $flop} continue
    dict set next $flop $other
    dict set has_previous $other 1
  }
}

# chains per domain: enough for the limit, the rest to the domain with the longest chains
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
set chains {}
dict for {root flops} $domains {
  dict set chains $root [expr {([llength $flops] + $limit - 1) / $limit}]
}
set spare [expr {[llength $ports] - [tcl::mathop::+ {*}[dict values $chains]]}]
if {$spare < 0} { error "[llength $ports] scan ports are too few for chains of $limit flops" }
for {} {$spare > 0} {incr spare -1} {
  set longest [lindex [lsort -real -decreasing -index 1 [lmap {root count} $chains { list $root [expr {double([llength [dict get $domains $root]]) / $count}] }]] 0 0]
  dict incr chains $longest
}

# A domain's flops are cut into strips by x, one strip a chain. Each chain runs up the west half of its
# strip and back down the east half, so both of its ends lie near the scan pins on the south edge.
set stitched {}
dict for {root flops} $domains {
  set units {}
  foreach flop $flops {
    if {[dict exists $has_previous $flop]} continue
    set unit [list $flop]
    while {[dict exists $next [lindex $unit end]]} { lappend unit [dict get $next [lindex $unit end]] }
    lappend units [list {*}[centre $flop] $unit]
  }
  set units [lsort -integer -index 0 $units]
  set count [dict get $chains $root]
  set size [expr {double([llength $flops]) / $count}]
  set strip {}
  set filled 0
  set done 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ($done + 1) * $size - 0.5 || $unit eq [lindex $units end]} {
      set middle [lindex [lsort -integer [lmap unit $strip { lindex $unit 0 }]] [expr {[llength $strip] / 2}]]
      set up [lsort -integer -index 1 [lmap unit $strip { expr {[lindex $unit 0] < $middle ? $unit : [continue]} }]]
      set down [lsort -integer -decreasing -index 1 [lmap unit $strip { expr {[lindex $unit 0] >= $middle ? $unit : [continue]} }]]
      set order {}
      foreach unit [concat $up $down] { lappend order {*}[lindex $unit 2] }
      lappend stitched [list $middle $root $order]
      set strip {}
      incr done
    }
  }
}

foreach chain $stitched {
  if {[llength [lindex $chain 2]] > $limit} { error "a [lindex $chain 1] chain holds [llength [lindex $chain 2]] flops" }
}
if {[llength $stitched] != [llength $ports]} { error "[llength $stitched] chains made for [llength $ports] scan ports" }

# Chains take the scan pin pairs in order of x, west to east.
set ports [lsort -real -index 0 [lmap name $ports {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [$box xMin] $name
}]]
set stitched [lsort -integer -index 0 $stitched]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $stitched port $ports {
  lassign $chain middle root order
  set scan_in [$block findBTerm [lindex $port 1]]
  set scan_out [$block findBTerm [string map {scan_in scan_out} [lindex $port 1]]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $old

  # The flow buffered the ports before the chains existed, so each scan output gets its own buffer here,
  # at its pin. Legalization moves it into the core.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {\D} [$scan_out getName] {}]"]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts $report "[$scan_in getName] [$scan_out getName] $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "Scan: [llength $stitched] chains stitched, [join [lmap {root flops} $domains { format "%s %d flops in %d" $root [llength $flops] [dict get $chains $root] }] {, }]"
