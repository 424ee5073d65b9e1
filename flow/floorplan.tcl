source flow/setup.tcl
source flow/checks.tcl

read_verilog $netlist
link_design cymbal_rcb
read_mode_constraints func_hs
check_constraints func_hs

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# scan flops go in before the supplies are connected
source flow/scan.tcl
swap_scan_flops

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

check_macros
check_supplies
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
