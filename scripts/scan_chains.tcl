# Scan chain description of a layout database, for the top's pattern generation
#
# Each chain is traced from its scan_in pin through buffers and inverters to the scan input of the next
# flop, until it reaches a scan_out pin. Every flop is listed in shift order with the inversions from the
# scan_in pin to its state and from its state to the scan_out pin, so the file holds for any flop type
# and any inverter that a change puts into a link.

source flow/scan.tcl

read_db $::env(CHAINS_DB)
set block [ord::get_db_block]

proc fail {text} {
  puts "SCAN CHAINS FAIL: $text"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

proc master {inst} {
  [$inst getMaster] getName
}

# The next stop of a chain from a net: the one scan input or scan_out pin that the net reaches through
# buffers and inverters, with the inversions on the way. Functional loads and ports are passed by.
proc next_stop {net inverted} {
  set stops {}
  set seen {}
  set queue [list $net $inverted]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} [master $inst]]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} [master $inst]]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  if {[llength $stops] != 1} {
    fail "[llength $stops] scan inputs or scan outputs follow net [$net getName]: $stops"
  }
  lindex $stops 0
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {![llength $ports]} {
  fail "no scan_in pins"
}

set out [open $::env(CHAINS_FILE) w]
puts $out "# Scan chains of [$block getName], traced from [file tail $::env(CHAINS_DB)]"
puts $out "# chain: index, scan input, scan output, clock, flops, inversions from scan input to scan output"
puts $out "# flop: position from the scan input, instance, cell, inversions from scan input to state and from state to scan output"
set on_chain {}
set total 0
foreach port $ports {
  regexp {\[([0-9]+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    fail "$port is not connected"
  }
  set flops {}
  set inverted 0
  while {1} {
    lassign [next_stop $net $inverted] kind stop inverted
    if {$kind eq "port"} break
    if {[dict exists $on_chain $stop]} {
      fail "[plain [$stop getName]] is reached twice"
    }
    dict set on_chain $stop 1
    lappend flops [list $stop $inverted]
    if {[$stop findITerm QN] ne "NULL"} {
      set net [[$stop findITerm QN] getNet]
      set inverted [expr {!$inverted}]
    } else {
      set net [[$stop findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      fail "the output of [plain [$stop getName]] is open"
    }
  }
  if {$stop ne [string map {scan_in scan_out} $port]} {
    fail "the chain from $port ends at $stop"
  }
  if {![llength $flops]} {
    fail "the chain from $port holds no flop"
  }
  set clocks [lsort -unique [lmap flop $flops { clock_root [lindex $flop 0] }]]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    fail "the chain from $port has the clocks {$clocks}"
  }
  puts $out "chain $index $port $stop $clocks [llength $flops] [expr {int($inverted)}]"
  set position 0
  foreach flop $flops {
    lassign $flop inst load
    puts $out "[incr position] [plain [$inst getName]] [master $inst] [expr {int($load)}] [expr {$inverted ^ $load}]"
  }
  incr total [llength $flops]
}
close $out
puts "SCAN CHAINS PASS: [llength $ports] chains, $total flops"
