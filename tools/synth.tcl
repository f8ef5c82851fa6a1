# gatesyn script: merlin_nlu at the slow corner. Words: output folder, then the RTL files in order.
# SYNTH_TOP names another top, such as the eight-lane merlin_nlu_x8, and SYNTH_SDC another constraint file.
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set top merlin_nlu
if {[info exists ::env(SYNTH_TOP)]} { set top $::env(SYNTH_TOP) }
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 4

# slow-corner libraries, LVT first, the memory last
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, and the platform bars the fractional sizes, scan flops and clock gates.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Registers keep their names and polarity, and broadcast copies stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
set sdc_file constraints/implement.sdc
if {[info exists ::env(SYNTH_SDC)]} { set sdc_file $::env(SYNTH_SDC) }
# A constraint file in a folder of its own may read the shared interface budgets in constraints/.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
