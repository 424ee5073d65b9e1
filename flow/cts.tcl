source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build_dir/place.odb
read_mode_constraints func_hs
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are priced on M5, where the trunks are routed, instead of the kit's mean of all layers
set_wire_rc -clock -layer M5

# gated branches feed memories alone
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {![is_memory [get_cells -of_objects $load]]} {
            error "clock gate [get_full_name $gate] drives [get_full_name $load], which is no memory"
        }
    }
}

# an ICGx1 gives the memory clock pins close to 300 ps of slew at the slow corner
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $memory_clock_gate]
}

# a buffer behind every input and ahead of every output. buffer_ports leaves out the clock inputs and the
# ports that case analysis holds in every mode, which get theirs one by one beside their pins.
set block [ord::get_db_block]
buffer_ports -inputs -outputs
foreach {name cell} $port_buffers {
    set box [[$block findBTerm $name] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $cell \
        -buffer_name ${name}_port -net_name ${name}_port -location $location
}

# the placer pulls each root towards the middle of its registers, which leaves the port wire unbuffered.
# The mux cells go back beside the clock pins, and the tree buffers the trunk instead.
set pin_x {}
foreach name $clock_pin_names {
    set box [[$block findBTerm $name] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
set root_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.08]}]
foreach cell [get_cells $clock_mux_cells] {
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# core and pclk trees
estimate_parasitics -placement
set clock_nets [get_nets -of_objects [get_pins $clock_roots]]
build_clock_trees $clock_nets $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew \
    $clock_cluster_size $clock_cluster_diameter
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_all_modes $modes
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
report_clock_tree scan_shift scan_clk
report_scene_slacks

# repair in every mode at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
report_clock_tree scan_shift scan_clk
report_scene_slacks
check_macros
global_connect
check_supplies

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
