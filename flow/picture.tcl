set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_DIR)
set stage $::env(FLOW_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $build_dir/$stage.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -width 1200 [file normalize $build_dir/$stage.png]
if {![file exists $build_dir/$stage.png]} {
    error "no picture was written"
}
exit
