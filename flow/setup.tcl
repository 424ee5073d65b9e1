source flow/settings.tcl
source $::env(LAYOUT_STEPS_HOOK)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# slow corner for setup, fast for hold
# one corner alone where a session writes views
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
set corner_libraries {}
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
            dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
        }
        dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
        dict lappend corner_libraries $corner $lib_dir/$macro.lib
    }
    foreach file [dict get $corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL*}

set constraints_dir constraints
proc read_mode_constraints {mode} {
    read_sdc $::constraints_dir/$mode.sdc
    source $::platform/setRC.tcl
}

# every mode in one session, each timed at both corners; the first mode keeps the scenes slow and fast
proc read_all_modes {modes} {
    foreach mode $modes {
        set_mode $mode
        if {$mode ne [lindex $modes 0]} {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
            }
        }
        # the port-budget procedure refuses a second reference-pin delay on a port, which holds within one mode only
        if {[namespace exists ::clock_arrival]} {
            set ::clock_arrival::referenced {}
        }
        check_constraints $mode
    }
    set_mode [lindex $modes 0]
}
