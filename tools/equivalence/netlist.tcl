# Layout netlist for the equivalence job, run by laypnr in the job folder
read_db in/layout.odb
write_verilog -remove_cells {TAPCELL*} merlin_nlu_placed.v

# The reference has no scan outputs, so the job's copy drops them too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} in/merlin_nlu_placed.v
