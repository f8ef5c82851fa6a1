# ECO 2: the TABLE flop of ECO 1 stitched into an hclk scan chain, on the routed database of release 1.3
#
# Every cell keeps its master and place. The flop's SE and SI are freed from their cluster's tie cell, SI
# takes the end of the nearest link of an hclk chain, the flop that closed that link takes the flop's QN on
# its SI, and SE takes the nearest buffered copy of scan_en. Only the nets whose pins changed lose their
# wires, and they are routed again incrementally.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# The requirement's limit. The stitcher keeps chains to 450 so that changes like this one have room.
set chain_limit 500

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "ECO FAIL: $text"
  close $::report
  exit 1
}

proc master {inst} {
  [$inst getMaster] getName
}

proc plain {name} {
  string map {\\ ""} $name
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[plain [$inst getName]]/$pin is open"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_tie {net} {
  expr {[driver $net] ne "NULL" && [string match TIELO* [master [driver $net]]]}
}

# ECO 1 must be in the database, and ECO 2 not yet: the flag's flop is found from the D logic that ECO 1
# built, and its scan pins must still hang on its cluster's tie cell.
set next [$block findNet eco1_next]
if {$next eq "NULL"} {
  fail "the database does not carry ECO 1: no net eco1_next"
}
set loads [lmap iterm [$next getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SI] ne "NULL" ? [$iterm getInst] : [continue]}
}]
if {[llength $loads] != 1} {
  fail "eco1_next drives the D input of [llength $loads] scan flops"
}
set flag [lindex $loads 0]
set gate [driver $next]
if {$gate eq "NULL" || ![string match OA21* [master $gate]]} {
  fail "eco1_next is not driven by an OA21"
}
set gate_inputs [lsort [lmap pin {A1 A2} { [pin_net $gate $pin] getName }]]
if {$gate_inputs ne {eco1_keep eco1_set}} {
  fail "the OA21 of eco1_next takes $gate_inputs, not eco1_set and eco1_keep"
}
if {[[pin_net $flag QN] getName] ne "eco1_flag_n"} {
  fail "the flag's flop drives [[pin_net $flag QN] getName], not eco1_flag_n"
}
foreach pin {SE SI} {
  if {![is_tie [pin_net $flag $pin]]} {
    fail "the database already carries ECO 2: [plain [$flag getName]]/$pin is on [[pin_net $flag $pin] getName], not on a tie cell"
  }
}
set tie [pin_net $flag SI]
note "found: the TABLE flop is [plain [$flag getName]] ([master $flag]) at [location $flag], D on eco1_next, QN on eco1_flag_n"

# the clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate [driver $net]
    if {$gate eq "NULL"} {
      return ""
    }
    if {[string match ICG* [master $gate]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} [master $gate]]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

if {[clock_root $flag] ne "hclk"} {
  fail "the TABLE flop is clocked from [clock_root $flag], not hclk"
}

# hclk chains

# The scan input that a net reaches through buffers and inverter pairs, and the net that feeds it. Repair
# put inverter pairs into some links, and every link keeps the polarity of a plain one.
proc next_scan_input {net} {
  set queue [list $net 0]
  set found {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend found [list port [$bterm getName] $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          fail "[plain [$inst getName]]/SI takes an inverted link"
        }
        lappend found [list flop $inst $net]
      } elseif {[regexp {^(BUF|HB)} [master $inst]]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} [master $inst]]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] scan inputs follow net [$net getName]"
  }
  lindex $found 0
}

# The chain report of the stitcher names each chain's clock and length, and the links are traced in the
# database from the chain's scan_in pin.
set chains {}
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
  if {![regexp {^(scan_in\[[0-9]+\]) (scan_out\[[0-9]+\]) (clk|hclk) ([0-9]+) } $line -> port_in port_out clock length]} {
    fail "unparsed line of the chain report: $line"
  }
  if {$clock eq "hclk"} {
    lappend chains [list $port_in $port_out $length]
  }
}
close $file
if {![llength $chains]} {
  fail "the chain report has no hclk chain"
}

set links {}
foreach chain $chains {
  lassign $chain port_in port_out length
  set flops {}
  set net [[$block findBTerm $port_in] getNet]
  while {1} {
    lassign [next_scan_input $net] kind stop end
    if {$kind eq "port"} break
    if {[llength $flops]} {
      lappend links [list $port_in [llength $flops] [lindex $flops end] $stop $end $length]
    }
    lappend flops $stop
    set net [pin_net $stop QN]
  }
  if {$stop ne $port_out || [llength $flops] != $length} {
    fail "the chain from $port_in ends at $stop after [llength $flops] flops, and the report gives $port_out after $length"
  }
  note "chain $port_in to $port_out on hclk: $length flops"
}

# The nearest link is the one that the flop lengthens least: the distance from the link's first flop to
# the TABLE flop and on to its second flop, less the distance between the two.
set here [location $flag]
set best {}
foreach link $links {
  lassign $link port position from to end length
  if {$length + 1 > $chain_limit} continue
  set detour [expr {[distance [location $from] $here] + [distance $here [location $to]] - [distance [location $from] [location $to]]}]
  if {$best eq "" || $detour < [lindex $best 0]} {
    set best [list $detour {*}$link]
  }
}
if {$best eq ""} {
  fail "no hclk chain has room for another flop"
}
lassign $best detour port position from to end length
note [format "nearest link: %s, flops %d and %d of %d, %s at %.2f %.2f to %s at %.2f %.2f, %.2f um longer" $port $position \
  [expr {$position + 1}] $length [plain [$from getName]] {*}[location $from] [plain [$to getName]] {*}[location $to] $detour]
note "the chain from $port will hold [expr {$length + 1}] flops, with the TABLE flop at position [expr {$position + 1}]"

# scan_en: the copy whose driver lies nearest, among the nets of its buffer tree that carry it uninverted
set scan_en [[$block findBTerm scan_en] getNet]
set queue [list $scan_en 0]
set copies {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  if {!$inverted} {
    lappend copies $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [master $inst]]} {
      lappend queue [[$inst findITerm Y] getNet] $inverted
    } elseif {[regexp {^INV} [master $inst]]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
    }
  }
}
set enable {}
foreach net $copies {
  set source [driver $net]
  if {$source eq "NULL"} continue
  set gap [distance [location $source] $here]
  if {$enable eq "" || $gap < [lindex $enable 1]} {
    set enable [list $net $gap]
  }
}
if {$enable eq ""} {
  fail "no buffered copy of scan_en"
}
lassign $enable enable gap
note [format "nearest copy of scan_en: %s from %s (%s), %.2f um away, among %d copies" [$enable getName] \
  [plain [[driver $enable] getName]] [master [driver $enable]] $gap [llength $copies]]

# connections
set touched {}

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
  note "connect [plain [$inst getName]]/$pin ([master $inst]) to [$net getName][expr {$old ne "NULL" ? ", was [$old getName]" : ""}]"
}

$flag setDoNotTouch 0
hook $flag SI $end
hook $to SI [pin_net $flag QN]
hook $flag SE $enable
$flag setDoNotTouch 1

# The tie cell must still hold the cluster's other spares.
note "the tie net [$tie getName] keeps [llength [lmap iterm [$tie getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] spare inputs"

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
  note "  [$net getName], [llength [$net getITerms]] pins"
}

detailed_route -droute_end_iter 64 -verbose 1 -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt
set violations [detailed_route_num_drvs]
note "router violations after the change: $violations"
if {$violations != 0} {
  fail "$violations router violations"
}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    fail "[$net getName] has no wire after routing"
  }
}

# Repair must keep off every spare tie net: the one that this change touched, and those of the two clusters
# that ECO 1 touched and left open to it.
set tie_nets [lmap net [$block getNets] { expr {[string match spare_*_low [$net getName]] ? $net : [continue]} }]
foreach net $tie_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    note "kept out of repair again: [$net getName]"
  }
}
note "spare tie nets kept out of repair: [llength $tie_nets] of [llength $tie_nets]"

write_db $::env(ECO_RESULT)
note "ECO PASS"
close $report
