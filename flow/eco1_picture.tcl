# Picture of the ECO 1 area of a DEF: cells, the used spares and the new nets, without other wires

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

# new nets in the first highlight colour, the spares of the two clusters in the second
select -type Net -name eco1_* -highlight 0
select -type Inst -name spare_5_1_0_* -highlight 1
select -type Inst -name spare_5_1_1_8 -highlight 1
save_image -area {94 28 118 48} -resolution 0.03 $::env(PICTURE_FILE)
gui::hide
