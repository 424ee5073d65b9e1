source flow/setup.tcl
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
set report $build_dir/reports/${stage}_$mode.rpt

source flow/checks.tcl
source flow/timing.tcl
read_db $build_dir/$stage.odb
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
check_constraints $mode
if {$stage in {place cts}} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    timing_extraction $platform/rcx_patterns.rules
}

set out [open $report w]
puts $out "$stage $mode"
# worst_slack and total_negative_slack give the time unit of the libraries, ps
foreach corner {slow fast} delay {max min} {
    puts $out [format "%-6s wns %10.1f ps  tns %12.1f ps" $corner \
        [worst_slack -$delay] [total_negative_slack -$delay]]
}

# failing endpoints grouped by register, bit indices dropped, so each pipeline stage shows once. A path end gives
# its slack in seconds, which time_sta_ui turns into ps
set stages {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0 -sort_by_slack] {
    set endpoint [get_full_name [$path pin]]
    set register [regsub -all {\[[0-9]+\]} [file dirname $endpoint] {}]
    set start [regsub -all {\[[0-9]+\]} [file dirname [get_full_name [path_startpoint $path]]] {}]
    set key "$start -> $register"
    if {![dict exists $stages $key]} {
        dict set stages $key [list [sta::time_sta_ui [$path slack]] 0]
    }
    dict set stages $key [list [lindex [dict get $stages $key] 0] [expr {[lindex [dict get $stages $key] 1] + 1}]]
}
puts $out "\nfailing setup paths by stage (worst slack ps, endpoints)"
dict for {key figures} $stages {
    puts $out [format "%10.1f %6d  %s" {*}$figures $key]
}
close $out

sta::with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    if {$stage ne "place"} {
        report_clock_tree $mode [lmap clock [all_clocks] { get_name $clock }]
    }
}
set out [open $report a]
puts $out $paths
close $out
