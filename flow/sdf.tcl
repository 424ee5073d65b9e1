source flow/setup.tcl
source flow/checks.tcl

# a session with both corners loaded writes a mix of their delays
if {[llength $corners] != 1} {
    error "sdf.tcl writes one corner a session, set FLOW_CORNERS to slow or fast"
}
set corner [lindex $corners 0]

set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_all_modes func_hs

# parasitics of the routed block at this corner
read_spef $views_dir/cymbal_rcb_$corner.spef

# options of the layout tool's own, from the tool settings
set sdf_options {}
if {[info exists ::env(SDF_OPTIONS)]} {
    set sdf_options $::env(SDF_OPTIONS)
}
write_sdf -scene $corner -divider / -digits 3 {*}$sdf_options $views_dir/cymbal_rcb_$corner.sdf
