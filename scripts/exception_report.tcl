# Endpoints that each timing exception of the mode constraints covers, by mode

set report_file $::env(EXCEPTION_REPORT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lib_files {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    lappend lib_files [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_${date}.lib*]
  }
}
lappend lib_files $lib_dir/fakeregfile_128x64.lib
foreach file $lib_files {
  read_liberty $file
}
read_db $::env(EXCEPTION_DB)

set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
foreach mode {func shift} {
  read_sdc -mode $mode $constraints/$mode.sdc
}
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $lib_files
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Each exception with the paths that it names. A false hold path names the same paths as the max
# delay beside it, so it covers the same endpoints. Every bound is one functional core period, so the
# names take it from the func clock.
set_mode func
set bound [format %g [get_property [get_clocks clk] period]]
set exceptions [subst -nocommands {
  "set_max_delay $bound and set_false_path -hold, clk to hclk" {-from {get_clocks clk} -to {get_clocks hclk}}
  "set_max_delay $bound and set_false_path -hold, hclk to clk" {-from {get_clocks hclk} -to {get_clocks clk}}
  "set_max_delay $bound and set_false_path -hold, from rst_n and hrst_n" {-from {get_ports {rst_n hrst_n}}}
  "set_max_delay $bound and set_false_path -hold, from test_mode (shift only)" {-from {get_ports test_mode}}
}]

proc endpoints {mode selection} {
  set pins {}
  set options {}
  foreach {option command} $selection {
    lappend options $option [eval $command]
  }
  foreach end [find_timing_paths {*}$options -path_delay max -scenes $mode \
      -endpoint_path_count 1 -group_path_count 1000000] {
    dict set pins [get_full_name [$end pin]] 1
  }
  dict size $pins
}

set report [open $report_file w]
puts $report "Endpoints of each exception on [file tail $::env(EXCEPTION_DB)]"
puts $report [format "%-72s %8s %8s" exception func shift]
foreach {name selection} $exceptions {
  puts $report [format "%-72s %8d %8d" $name [endpoints func $selection] [endpoints shift $selection]]
}
foreach mode {func shift} {
  set all [llength [find_timing_paths -path_delay max -scenes $mode -endpoint_path_count 1 -group_path_count 1000000]]
  puts $report "timed endpoints in $mode: $all"
}
close $report
