# ECO 1: the sticky TABLE flag of ERROR, built from spare cells on the routed database of release 1.2
#
# Every cell keeps its master and place. Spare gates and the nearest spare flop on hclk are freed from their
# tie cells and connected, the wires of every net whose pins changed are destroyed, and those nets are routed
# again incrementally on M2 to M7. Each net that the change taps is found from named registers and ports,
# and the gate types on the way are checked, so that a database of another netlist stops the script.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "ECO FAIL: $text"
  close $::report
  exit 1
}

# A database that already carries the change has its nets, and would get a second flag.
set applied [lmap net [$block getNets] { expr {[string match eco1_* [$net getName]] ? [$net getName] : [continue]} }]
if {[llength $applied]} {
  fail "the database already carries ECO 1: [llength $applied] nets named eco1_*, such as [lindex $applied 0]"
}

# netlist queries

proc master {inst} {
  [$inst getMaster] getName
}

# a pattern on the name without the escapes of bus brackets
proc inst_named {pattern} {
  set found [lmap inst [$::block getInsts] { if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { set inst } else continue }]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

proc is_buffer {inst} {
  expr {$inst ne "NULL" && [string match BUF* [master $inst]]}
}

# the net that a chain of buffers starts from
proc source_net {net} {
  while {[is_buffer [driver $net]]} {
    set net [lindex [input_nets [driver $net]] 0]
  }
  return $net
}

# every net of the buffer tree that carries the same signal as net, its source first
proc buffer_tree {net} {
  set nets [list [source_net $net]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  $bterm getNet
}

proc is_port {net name} {
  expr {[source_net $net] eq [port_net $name]}
}

proc driven_by {net pattern} {
  set inst [driver [source_net $net]]
  expr {$inst ne "NULL" && [string match $pattern [master $inst]]}
}

proc expect_master {inst pattern what} {
  if {$inst eq "NULL" || ![string match $pattern [master $inst]]} {
    fail "$what is not a $pattern"
  }
}

proc one_of {nets test what} {
  set found [lmap net $nets { if {[uplevel 1 [list apply [list net $test] $net]]} { set net } else continue }]
  if {[llength $found] != 1} {
    fail "[llength $found] nets are $what"
  }
  lindex $found 0
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the slave's registers
set table_write [inst_named {u_ahb_regs.table_write_reg*}]
set error_flag0 [inst_named {u_ahb_regs.error_reg\[0\]*}]
set error_flag1 [inst_named {u_ahb_regs.error_reg\[1\]*}]
set read_data2 [inst_named {u_ahb_regs.hrdata_reg\[2\]*}]
set held [inst_named {u_ahb_regs.held_reg*}]
set check [inst_named {u_ahb_regs.check_reg*}]

# The accepted table write is AO21 (hold, AND4 (ok, rst_n, reset or free, table write taken)).
set write_next [driver [pin_net $table_write D]]
expect_master $write_next AO21* "the D input of table_write_reg"
set accept [one_of [input_nets $write_next] { driven_by $net AND4* } "the accepted table write"]
set accept [driver [source_net $accept]]
set accept_inputs [input_nets $accept]

set taken [one_of $accept_inputs {
  set gate [driver [source_net $net]]
  expr {[string match AND3* [master $gate]] && [llength [lmap n [input_nets $gate] { if {[is_port $n ahb_hwrite]} { set n } else continue }]] == 1}
} "a table write taken in its address phase"]
set ok [one_of $accept_inputs { driven_by $net OA331* } "the absence of an address error"]
set free_or_reset [one_of $accept_inputs { driven_by $net OR2* } "reset or a free data phase"]
set rst_n [one_of $accept_inputs { expr {$net ni [list $::taken $::ok $::free_or_reset]} } "the slave's rst_n"]
expect_master [driver [source_net $rst_n]] INV* "the source of the slave's rst_n"
set reset [lindex [input_nets [driver [source_net $rst_n]]] 0]

# the free data phase: neither held nor in a wait state nor in the first ERROR cycle
set free [one_of [input_nets [driver [source_net $free_or_reset]]] { expr {[source_net $net] ne $::reset} } "the free data phase"]
expect_master [driver [source_net $free]] AND2* "the free data phase"
set held_check [one_of [input_nets [driver [source_net $free]]] { driven_by $net AND2* } "not held and no wait state"]
set registers [lmap net [input_nets [driver [source_net $held_check]]] { [driver [source_net $net]] getName }]
if {[lsort $registers] ne [lsort [list [$held getName] [$check getName]]]} {
  fail "the free data phase does not come from held_reg and check_reg"
}

# the write strobe of ERROR, shared by both flags' next state
set strobes {}
foreach flag [list $error_flag0 $error_flag1] {
  set next [driver [pin_net $flag D]]
  expect_master $next NOR2* "the D input of [$flag getName]"
  set hold [one_of [input_nets $next] { driven_by $net OA332* } "the hold term of [$flag getName]"]
  if {[source_net [one_of [input_nets $next] { expr {$net ne $::hold} } "the reset of [$flag getName]"]] ne $reset} {
    fail "[$flag getName] is not reset by the slave's reset"
  }
  lappend strobes [one_of [input_nets [driver $hold]] { driven_by $net AND5* } "the write strobe of ERROR"]
}
if {[lindex $strobes 0] ne [lindex $strobes 1]} {
  fail "the two flags have different write strobes"
}
set strobe [lindex $strobes 0]

# write data bit 2, after its input buffer
set hwdata2 [port_net {ahb_hwdata[2]}]
set buffers [lmap iterm [$hwdata2 getITerms] { if {[is_buffer [$iterm getInst]]} { $iterm getInst } else continue }]
if {[llength $buffers] == 1} {
  set hwdata2 [[lindex $buffers 0] findITerm Y]
  set hwdata2 [$hwdata2 getNet]
}

# The ERROR read address out of reset is not (OR3 (reset, not haddr[2], haddr[5]) or OR2 (not haddr[3], haddr[4])).
proc inverted_port {net name} {
  set gate [driver [source_net $net]]
  expr {$gate ne "NULL" && [string match INV* [master $gate]] && [is_port [lindex [input_nets $gate] 0] $name]}
}
set address_high {}
set address_low {}
foreach inst [$block getInsts] {
  set nets [input_nets $inst]
  if {[string match OR3* [master $inst]] && [llength $nets] == 3} {
    set kinds [lsort [lmap net $nets {
      expr {[source_net $net] eq $reset ? "reset" : [inverted_port $net {ahb_haddr[2]}] ? "not2" : [is_port $net {ahb_haddr[5]}] ? "bit5" : "other"}
    }]]
    if {$kinds eq {bit5 not2 reset}} {
      lappend address_high [[$inst findITerm Y] getNet]
    }
  }
  if {[string match OR2* [master $inst]] && [llength $nets] == 2} {
    set kinds [lsort [lmap net $nets {
      expr {[inverted_port $net {ahb_haddr[3]}] ? "not3" : [is_port $net {ahb_haddr[4]}] ? "bit4" : "other"}
    }]]
    if {$kinds eq {bit4 not3}} {
      lappend address_low [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $address_high] != 1 || [llength $address_low] != 1} {
  fail "the ERROR read address is found [llength $address_high] and [llength $address_low] times"
}
set address_high [lindex $address_high 0]
set address_low [lindex $address_low 0]

# hrdata bit 2 takes AO32 (read value, load, load, hold, not load); the read value is the A pin that differs.
set read_mux [driver [pin_net $read_data2 D]]
expect_master $read_mux AO32* "the D input of hrdata_reg\[2\]"
set a_nets [lmap pin {A1 A2 A3} { pin_net $read_mux $pin }]
set read_pin [one_of {A1 A2 A3} { expr {[llength [lsearch -all [lmap p {A1 A2 A3} { pin_net $::read_mux $p }] [pin_net $::read_mux $net]]] == 1} } "the read value pin of hrdata bit 2"]
set read_value2 [pin_net $read_mux $read_pin]

foreach {name net} [list "table write taken" $taken "free data phase" $free "no address error" $ok "slave reset" $reset \
    "slave rst_n" $rst_n "ERROR write strobe" $strobe "write data bit 2" $hwdata2 "ERROR address, high part" $address_high \
    "ERROR address, low part" $address_low "read value of hrdata bit 2" $read_value2] {
  note "found: $name is [$net getName], from [[driver $net] getName] ([master [driver $net]])"
}

# spare cells

# A spare is free while every input but a clock hangs on its cluster's tie net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![string match spare_*_low [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc cluster_of {inst} {
  regsub {_(flop_[a-z]+|[0-9]+)$} [$inst getName] {} name
  return $name
}

set spares [lmap inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [spare_free $inst]} { set inst } else continue
}]
note "free spare cells before: [llength $spares]"

proc nearest_spare {pattern point} {
  set best NULL
  foreach inst $::spares {
    if {[string match $pattern [$inst getName]] || [string match $pattern [master $inst]]} {
      set gap [distance [location $inst] $point]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare of $pattern"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  return $best
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc place_of {net} {
  set inst [driver $net]
  if {$inst eq "NULL"} {
    return {}
  }
  list [location $inst]
}

# the flag's flop: the nearest spare flop on hclk to both flags of ERROR
set flag [nearest_spare spare_*_flop_hclk [centre [list [location $error_flag0] [location $error_flag1]]]]
if {[[$flag findITerm CLK] getNet] eq "NULL"} {
  fail "the spare flop [$flag getName] has no clock"
}

set touched {}
set used {}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  note "connect [$inst getName]/$pin ([master $inst]) to [$net getName][expr {$old ne "NULL" ? ", was [$old getName]" : ""}]"
}

proc output_net {inst name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  hook $inst [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "QN"}] $net
  return $net
}

# the copy of a signal in its buffer tree whose driver lies nearest to a point
proc nearest_copy {net point} {
  set best $net
  set best_gap {}
  foreach copy [buffer_tree $net] {
    set inst [driver $copy]
    if {$inst eq "NULL"} continue
    set gap [distance [location $inst] $point]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $copy
      set best_gap $gap
    }
  }
  return $best
}

# Each gate: its name, master, the nets on its inputs by pin, and where its output goes. A gate is taken from
# the nearest cluster that still has one, measured from its input drivers and the flag's flop, and each input
# takes the nearest buffered copy of its signal.
proc build {name pattern pins {near {}}} {
  set points [concat [list [location $::flag]] $near]
  foreach {pin net} $pins {
    set points [concat $points [place_of $net]]
  }
  set inst [nearest_spare $pattern [centre $points]]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    hook $inst $pin [nearest_copy $net [location $inst]]
  }
  lappend ::used $inst
  output_net $inst eco1_$name
}

$flag setDoNotTouch 0
set flag_n [output_net $flag eco1_flag_n]
lappend used $flag

set taken_n [build taken_n NAND2x1* [list A $taken B $free]]
set set_flag [build set NOR2x1* [list A $taken_n B $ok]]
set keep_n [build keep_n AO21x1* [list A1 $strobe A2 $hwdata2 B $flag_n]]
set keep [build keep INVx1* [list A $keep_n]]
set next [build next OA21x2* [list A1 $set_flag A2 $keep B $rst_n]]
hook $flag D $next
set error_read [build error_read NOR2x1* [list A $address_high B $address_low] [list [location $read_mux]]]
set read2 [build read2 AO21x1* [list A1 $error_read A2 $next B $read_value2] [list [location $read_mux]]]
hook $read_mux $read_pin $read2

foreach inst $used {
  $inst setDoNotTouch 1
}

# the record: each spare, its cluster, and how far its input drivers and its loads lie
proc farthest {inst cells} {
  set far 0.0
  foreach cell $cells {
    set far [expr {max($far, [distance [location $inst] [location $cell]])}]
  }
  return $far
}

note "spares used: [llength $used]"
foreach inst $used {
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [string match spare_*_low [$net getName]]} continue
    if {[$iterm isInputSignal] && [driver $net] ne "NULL"} {
      lappend drivers [driver $net]
    } elseif {[$iterm isOutputSignal]} {
      set loads [concat $loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { $other getInst } else continue }]]
    }
  }
  note [format "spare %s %s cluster %s at %.2f %.2f, input drivers within %.1f um, loads within %.1f um" [$inst getName] \
    [master $inst] [cluster_of $inst] {*}[location $inst] [farthest $inst $drivers] [farthest $inst $loads]]
}
set left [llength [lmap inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [spare_free $inst]} { set inst } else continue
}]]
note "free spare cells after: $left"

# routing of the touched nets
set touched [lsort -unique $touched]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "nets rerouted by the change: [llength $touched]"
foreach net $touched {
  note "  [$net getName]"
}

detailed_route -droute_end_iter 64 -verbose 1 -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt
set violations [detailed_route_num_drvs]
note "router violations after the change: $violations"
if {$violations != 0} {
  fail "$violations router violations"
}

# wire length by layer on the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no wire after routing"
  }
}

write_db $::env(ECO_RESULT)
note "ECO PASS"
close $report
