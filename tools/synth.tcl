# usage: gatesyn tools/synth.tcl OUT_DIR SDC SOURCE...
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $env(THREADS)

# slow corner, every flavour, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 and its falling twin have no scan version, and the layout swaps DFFHQN for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_slang -sv -top cymbal_rcb {*}$sources
link_design cymbal_rcb

read_sdc -read_dir /opt/signoff $sdc

# the leakiest flavour counts as larger, to hold the SLVT share under its cap
set_layout_estimate -figures {leak_price 0.25}

synthesize -effort high -goal balanced -stages $out_dir/stages

file mkdir $out_dir
write_netlist -flat $out_dir/cymbal_rcb.v
write_hints $out_dir/hints
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
