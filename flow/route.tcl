source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_all_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route, which stops on overflow
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slacks

# repair on the global routes
global_route -start_incremental
# scan_en and the other ports under case analysis keep all their loads unless asked, and their slew still counts
design_repair_with_cases
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The test ports stay constant under case analysis in every mode, so no repair sees the slew of their buffer trees,
# while sign-off still holds those nets to the library's limit. Weak drivers of wide fanout in those trees are
# upsized here, ahead of detailed routing.
set block [ord::get_db_block]
set db [ord::get_db]
set tree_nets {}
foreach port {scan_en scan_mode} {
    lappend tree_nets [[$block findBTerm $port] getNet]
}
while {[llength $tree_nets] > 0} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
            continue
        }
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL"} {
            continue
        }
        lappend tree_nets $out_net
        set loads [expr {[llength [$out_net getITerms]] - 1}]
        if {$loads >= 8 && [regexp {x(1|2|3)(p\d+)?_} $master]} {
            set bigger [$db findMaster ${kind}x4_ASAP7_75t_$flavour]
            if {$kind eq "BUF"} {
                set bigger [$db findMaster BUFx4f_ASAP7_75t_$flavour]
            }
            $inst swapMaster $bigger
            puts "route: $master [$inst getName] with $loads loads upsized to [$bigger getName]"
        }
    }
}

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_scene_slacks
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
write_db $build_dir/grt.odb

# detailed route
route_in_detail [lindex [split $signal_layers -] 0] $top_signal_layer $route_time_limit $build_dir/reports/route_drc.rpt

# repair on extracted wires, which read a few ps of hold worse than the global routes
routed_repair_with_cases $setup_margin $hold_margin $platform/rcx_patterns.rules $route_time_limit \
    $build_dir/reports/route_drc.rpt

route_violation_report $build_dir/reports/route_drc.rpt

# the kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $build_dir/reports/antenna.rpt

# fill every gap in the rows; taps stay where they are
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
set wiring_faults [wiring_fault_count]

write_db $build_dir/route.odb
write_def $build_dir/route.def

# routed timing, after the database is saved, because extraction drops the router's patches
timing_extraction $platform/rcx_patterns.rules
report_scene_slacks
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
report_clock_tree scan_shift scan_clk
puts "route: $wiring_faults wiring faults"
