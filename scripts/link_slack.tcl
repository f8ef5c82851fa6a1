# Setup and hold slack in scan shift of the links into and out of the TABLE flop, at one corner
#
# The flop is the one whose D is eco1_next. Its links are found in the database: the flop whose QN reaches
# its SI, and the flop whose SI its QN reaches, through buffers and inverter pairs. LINK_PAIR names a file
# for that pair of flops, which a run on the database before the change times as one link.

set corner $::env(LINK_CORNER)

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(LINK_DB)
set block [ord::get_db_block]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc $constraints/shift.sdc
read_spef $::env(LINK_SPEF)
set_propagated_clock [all_clocks]

proc fail {text} {
  puts "LINK FAIL: $text"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# With LINK_REPLACED, the link that the change replaced is timed on the database before it, from the pair of
# flops that a run on the changed database wrote.
proc slacks {from to} {
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_pins [$from getName]/CLK] -to [get_pins [$to getName]/SI] -path_delay $delay]
    if {[llength $paths] != 1} {
      fail "[llength $paths] $check paths from [plain [$from getName]] to [plain [$to getName]]"
    }
    lappend slacks [format "%s %.1f ps" $check [get_property [lindex $paths 0] slack]]
  }
  return "$::corner shift: [plain [$from getName]]/CLK to [plain [$to getName]]/SI: [join $slacks {, }]"
}

if {[info exists ::env(LINK_REPLACED)]} {
  set file [open $::env(LINK_REPLACED)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set pair [lmap name $names { $block findInst $name }]
  if {[llength $pair] != 2 || "NULL" in $pair} {
    fail "the flops of $::env(LINK_REPLACED) are not both in the database"
  }
  set report [open $::env(LINK_REPORT) w]
  puts $report "before the change, [slacks {*}$pair]"
  close $report
  puts "LINK PASS"
  exit 0
}

set next [$block findNet eco1_next]
if {$next eq "NULL"} {
  fail "no net eco1_next"
}
set flag {}
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend flag [$iterm getInst]
  }
}
if {[llength $flag] != 1} {
  fail "eco1_next reaches [llength $flag] D pins"
}

# the flop behind the TABLE flop's SI
set net [[$flag findITerm SI] getNet]
set inverted 0
while {1} {
  set source [driver_iterm $net]
  if {$source eq "NULL"} {
    fail "[$net getName] has no driver"
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    set net [[$inst findITerm A] getNet]
  } elseif {[regexp {^INV} $master]} {
    set net [[$inst findITerm A] getNet]
    set inverted [expr {!$inverted}]
  } elseif {[[$source getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL" && !$inverted} {
    set before $inst
    break
  } else {
    fail "the TABLE flop's SI comes from [plain [$inst getName]] ($master), not from a scan flop's QN"
  }
}

# the flops whose SI the TABLE flop's QN reaches
set after {}
set queue [list [[$flag findITerm QN] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      lappend after $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend queue [[$inst findITerm Y] getNet] $inverted
    } elseif {[regexp {^INV} $master]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
    }
  }
}
if {[llength $after] != 1} {
  fail "the TABLE flop's QN reaches [llength $after] scan inputs"
}
set after [lindex $after 0]

set report [open $::env(LINK_REPORT) w]
puts $report [slacks $before $flag]
puts $report [slacks $flag $after]
close $report

if {[info exists ::env(LINK_PAIR)]} {
  set file [open $::env(LINK_PAIR) w]
  puts $file [$before getName]
  puts $file [$after getName]
  close $file
}
puts "LINK PASS"
