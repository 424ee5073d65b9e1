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

# display controls count only in a save_image call here, since the session has no window
set options {"Layers/*" false "Instances/*" true "Nets/*" false}

# the routed block shows its signal wires, without the supply grid and the fill
if {$stage eq "final"} {
    set options {
        "Nets/Power" false "Nets/Ground" false
        "Shape Types/Special Routing/Segments" false "Shape Types/Special Routing/Vias" false
        "Instances/Physical/Fill cell" false
    }
}
set arguments {}
foreach {control value} $options {
    lappend arguments -display_option [list $control $value]
}
file delete $build_dir/$stage.png
save_image -width 1200 {*}$arguments [file normalize $build_dir/$stage.png]
if {![file exists $build_dir/$stage.png]} {
    error "no picture was written"
}

# a small copy for the run records
file delete $build_dir/${stage}_small.png
save_image -width 600 {*}$arguments [file normalize $build_dir/${stage}_small.png]
if {![file exists $build_dir/${stage}_small.png]} {
    error "no small picture was written"
}
exit
