# Registers of the row buffers, beside their pin edges
#
# Every memory input comes from a register and every output is registered. The row buffers' write
# registers take the input port's data from the west, and their read registers feed the lanes east of
# the group, so the placer may put either set on the far side of the group, whatever side the pins face.
# Their wires then cross the group on M6 and come down at the pin edge, where the memory's own pin wires
# leave no track to spare. Each row buffer macro therefore gets a column of 4.32 um for its registers,
# outside the pin channel of flow/place.tcl and over the macro's height.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(6.48 * $dbu)}]
set ::memory_column [expr {round(4.32 * $dbu)}]

# The registers on a net, through buffers and inverters, in the direction given
proc memory_registers {net direction} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        if {$direction eq "back" || [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        if {$direction eq "back"} {
          set input [$inst findITerm A]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
        } else {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
  }
  return $found
}

set ::memory_register_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *row_buffer* [$inst getName]]} continue
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
    set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    incr pins
    lappend registers {*}[memory_registers [$iterm getNet] [expr {[$iterm isInputSignal] ? "back" : "forward"}]]
  }
  set registers [lsort -unique $registers]
  if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
    set x1 [expr {[$box xMin] - $strip}]
    set x0 [expr {$x1 - $::memory_column}]
  } else {
    set x0 [expr {[$box xMax] + $strip}]
    set x1 [expr {$x0 + $::memory_column}]
  }
  set region [odb::dbRegion_create $block "memory_[llength $::memory_register_columns]"]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  foreach register $registers {
    if {![string match *g_lane* [$register getName]]} { $region addInst $register }
  }
  lappend ::memory_register_columns [list $x0 [$box yMin] $x1 [$box yMax]]
  puts [format "Memory registers: %d beside %s, x %.2f to %.2f um" [llength $registers] [$inst getName] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
