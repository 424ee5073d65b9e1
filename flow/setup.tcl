source flow/settings.tcl
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# slow corner for setup, fast for hold
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL*}

proc read_mode_constraints {mode} {
    read_sdc constraints/$mode.sdc
    source $::platform/setRC.tcl
}
