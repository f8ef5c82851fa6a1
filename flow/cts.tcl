# Clock tree plan
#
# clk enters at the middle of the south edge on M5 and reaches about 7,900 registers, most of them
# behind 167 clock gates, and the fourteen memory clock pins on clk. At SS the tree must reach every
# clock pin within 350 ps, with 80 ps of skew at most. We build it from large LVT buffers (BUFx24 at
# the root, BUFx12f down to BUFx4f), estimate its wires on M5, which has 19 ohm/um against the 51 that
# the platform assumes for clocks, and bound the builder's skew at 50 ps to leave room for routing.
# A memory clock pin loads about as much as 50 flops and sits behind a request gate of its own, and
# the builder would put all memories on one tree of their own, so the gates are taken off here. After
# the tree is built each gate is fed from the net above a register leaf near it, and drives its pin
# through a leaf buffer of its own (flow/cts_repair.tcl), which balances the pin with the registers. hclk reaches about 630 registers of the AHB slave and the configuration crossing and the
# gamma and beta write clocks, and gets its own small tree from the south edge.

set_wire_rc -clock -layer M5

# memory clock gates off the tree
# Each memory clock pin is driven by its own request gate, whose clock input is taken off here.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set gate ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    lappend ::memory_clock_pins [list [$inst getName] $pin [$gate getName] [$net getName]]
    $gate_clock disconnect
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory request gates held off the tree"
