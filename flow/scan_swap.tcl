# Scan flops in place of the functional ones
source flow/scan.tcl
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SE goes to scan_en now, and SI waits for the stitch.
set twins [scan_flops $block]
dict for {inst twin} $twins {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
}
puts "Scan: [dict size $twins] flops swapped for scan flops"
