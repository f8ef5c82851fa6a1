# Picture of the ECO 2 area of a DEF: cells, the rerouted nets and the flops whose scan pins changed

# The view is drawn once the GUI is up, so the script sources itself again through it.
if {![gui::enabled]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
  exit
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# rerouted nets in the first highlight colour, the three flops in the second; bus brackets are escaped
foreach net $::env(PICTURE_NETS) {
  select -type Net -name [string map {[ \\[ ] \\]} $net] -highlight 0
}
foreach inst $::env(PICTURE_INSTS) {
  select -type Inst -name [string map {[ \\[ ] \\]} $inst] -highlight 1
}
save_image -area {98 28 150 44} -resolution 0.04 $::env(PICTURE_FILE)
gui::hide
