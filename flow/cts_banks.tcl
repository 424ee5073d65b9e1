source flow/setup.tcl

# the clock tree stage of flow/cts.tcl for a netlist whose register banks have clock gates of their own. Two of its
# steps change: a gate may drive registers as well as a memory, and the trees behind the bank gates are built first,
# so that the core and pclk trees balance against the time behind each gate
set file [open flow/cts.tcl]
set script [read $file]
close $file

# memory gates drive memories alone, bank gates registers alone. An ICGx1 behind a bank adds close to 130 ps at
# the slow corner, more than the core tree can take up
set gate_steps {
set bank_clock_gate ICGx3_ASAP7_75t_SL
set bank_gate_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set memories [llength [lmap load $loads {
        expr {[is_memory [get_cells -of_objects $load]] ? $load : [continue]}
    }]]
    if {$memories == [llength $loads]} {
        [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $memory_clock_gate]
    } elseif {$memories == 0} {
        [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $bank_clock_gate]
        lappend bank_gate_nets [get_nets -of_objects $output]
    } else {
        error "clock gate [get_full_name $gate] drives memories and registers"
    }
}
puts "cts: [llength $bank_gate_nets] register bank gates"

}

set tree_steps {
build_clock_trees $bank_gate_nets $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew \
    $clock_cluster_size $clock_cluster_diameter
set clock_nets [get_nets -of_objects [get_pins $clock_roots]]
}

foreach {pattern steps} [list {(?n)^source flow/setup\.tcl\n} {} \
        {(?w)^# gated branches feed memories alone\n.*?(?=^# a buffer behind every input)} $gate_steps \
        {(?n)^set clock_nets \[get_nets -of_objects \[get_pins \$clock_roots\]\]\n} $tree_steps] {
    if {[regsub $pattern $script [string map {\\ \\\\ & \\&} $steps] script] != 1} {
        error "flow/cts.tcl has no single match for $pattern"
    }
}
eval $script
