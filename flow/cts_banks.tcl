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

# each synchronizer's second stage beside its first, so that both take one leaf of the tree and the hold repair puts
# no buffer between them, which would eat into the resolution time
set block [ord::get_db_block]
set pairs 0
foreach first [$block getInsts] {
    set name [$first getName]
    if {![regsub {u_stage1$} $name u_stage2 second] && ![regsub {u_sync1_(hs|ls)$} $name {u_sync2_\1} second]} continue
    set second [$block findInst $second]
    if {$second eq "NULL"} {
        error "synchronizer $name has no second stage"
    }
    lassign [$first getLocation] x y
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    $second setPlacementStatus PLACED
    incr pairs
}
puts "cts: $pairs synchronizer pairs placed side by side"

}

# scan_en as the tester drives it before a capture pulse, anywhere in its window after the mean clock arrival. The
# mode files hold it by case analysis, so the repair above does not see these paths
set scan_enable_steps {
repair_timing -hold -hold_margin $hold_margin
set scan_enable_window 4000
set_mode scan_capture
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max $scan_enable_window $scan_enable
set_input_delay {*}$scan_arrival -min 0 $scan_enable
repair_timing -hold -hold_margin $hold_margin
set_mode [lindex $modes 0]
}

set tree_steps {
build_clock_trees $bank_gate_nets $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew \
    $clock_cluster_size $clock_cluster_diameter
set clock_nets [get_nets -of_objects [get_pins $clock_roots]]
}

foreach {pattern steps} [list {(?n)^source flow/setup\.tcl\n} {} \
        {(?w)^# gated branches feed memories alone\n.*?(?=^# a buffer behind every input)} $gate_steps \
        {(?n)^set clock_nets \[get_nets -of_objects \[get_pins \$clock_roots\]\]\n} $tree_steps \
        {(?n)^repair_timing -hold -hold_margin \$hold_margin\n} $scan_enable_steps] {
    if {[regsub $pattern $script [string map {\\ \\\\ & \\&} $steps] script] != 1} {
        error "flow/cts.tcl has no single match for $pattern"
    }
}
eval $script
