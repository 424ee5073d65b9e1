# usage: gatesyn tools/unit_synth.tcl OUT_DIR UNIT netlist|words SOURCE...
# one unit for an equivalence proof, built for area with every register kept under its own name. The netlist form
# also writes the stages that guide the checker, and the words form writes the unit as read in word cells, with the
# flip-flops of its netlist
lassign $argv out_dir unit form
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $env(THREADS)

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# equal and constant registers stay too, because a register that one build joins to its twin has no partner in
# the other
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -unit_per_file -undefined fixed -top $unit {*}$sources
link_design $unit

file mkdir $out_dir
if {$form eq "words"} {
    synthesize -effort medium -words $out_dir/words.v
} else {
    synthesize -effort medium -stages $out_dir/stages
}
write_netlist -flat $out_dir/net.v
