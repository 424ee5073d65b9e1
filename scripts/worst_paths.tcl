source flow/setup.tcl
set mode $::env(PATHS_MODE)
set delay $::env(PATHS_DELAY)
set count $::env(PATHS_COUNT)
set corner [lindex $corners 0]
set report [open $::env(CHECK_REPORT) w]

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_mode_constraints $mode
read_spef -corner $corner $::env(CHECK_VIEWS)/cymbal_rcb_$corner.spef

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# one path an endpoint, worst first over every path group
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$count - 1}]]
if {[llength $paths] < $count} {
    error "only [llength $paths] paths found"
}

puts $report "$mode $corner [dict get {max setup min hold} $delay], worst $count endpoints (ps)"
puts $report [format "%-4s %8s %8s %8s %8s %8s %7s  %-16s %s" rank slack arrival capture crpr margin stages group "startpoint -> endpoint"]
set rank 0
foreach path $paths {
    incr rank
    set start [get_full_name [path_startpoint $path]]
    set end [get_full_name [$path pin]]
    set stages [expr {[llength [path_points $path]] / 2}]
    puts $report [format "%-4d %8s %8s %8s %8s %8s %7d  %-16s %s -> %s" $rank [ps [$path slack]] \
        [ps [$path data_arrival_time]] [ps [$path target_clk_delay]] [ps [path_crpr $path]] [ps [$path margin]] \
        $stages [path_group_name $path] $start $end]
}
puts $report "FIGURE worst_${delay}_slack_ps [ps [[lindex $paths 0] slack]]"

# the same paths in full, for reading
sta::with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {fanout cap slew}
}
close $report
set out [open [file rootname $::env(CHECK_REPORT)].paths w]
puts $out $text
close $out
