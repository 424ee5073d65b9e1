# setup endpoints under a slack threshold, grouped into path families: a family is one launching register array
# into one capturing register array, with bit indices dropped and the four branches taken as one. For each family
# the count of endpoints, the worst and mean slack, and the worst path's cells, its data arrival and the share of
# its cells in each threshold flavour. Run on a routed database with its own parasitics.
source flow/setup.tcl
set mode $::env(PATHS_MODE)
set threshold $::env(PATHS_BELOW_PS)
set corner [lindex $corners 0]
set report [open $::env(CHECK_REPORT) w]

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_mode_constraints $mode
read_spef -corner $corner $::env(CHECK_VIEWS)/cymbal_rcb_$corner.spef

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc family_name {pin} {
    set register [file dirname [get_full_name $pin]]
    set register [regsub -all {\[[0-9]+\]} $register {}]
    set register [regsub -all {\$_[A-Z0-9_]+$} $register {}]
    regsub -all {u_branch_(hi|lo)[01]} $register {u_branch_*}
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]
if {![llength $paths]} {
    puts $report "$mode $corner: no setup endpoint under $threshold ps"
    puts $report "FIGURE endpoints_below 0"
    close $report
    exit
}

set families {}
foreach path $paths {
    set key "[family_name [path_startpoint $path]] -> [family_name [$path pin]]"
    set slack [ps [$path slack]]
    if {![dict exists $families $key]} {
        # cells of the worst path, each counted once, and the delay from the launch clock pin to the endpoint
        set cells {}
        foreach point [path_points $path] {
            set cell [get_cells -quiet -of_objects [$point pin]]
            if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
                lappend cells [get_full_name $cell]
            }
        }
        set flavours {R 0 L 0 SL 0}
        foreach cell $cells {
            set ref [get_property [get_cells $cell] ref_name]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
                dict incr flavours $flavour
            }
        }
        set logic [ps [$path data_arrival_time]]
        dict set families $key [dict create count 0 sum 0.0 worst $slack cells [llength $cells] logic $logic \
            flavours $flavours start [get_full_name [path_startpoint $path]] end [get_full_name [$path pin]]]
    }
    dict with families $key {
        incr count
        set sum [expr {$sum + $slack}]
    }
}

puts $report "$mode $corner setup: [llength $paths] endpoints under $threshold ps in [dict size $families] families"
puts $report [format "%-6s %8s %8s %6s %8s %-12s  %s" endpoints worst mean cells arrival "R/L/SL" family]
dict for {key figures} $families {
    dict with figures {
        puts $report [format "%-6d %8.1f %8.1f %6d %8.1f %-12s  %s" $count $worst [expr {$sum / $count}] $cells $logic \
            "[dict get $flavours R]/[dict get $flavours L]/[dict get $flavours SL]" $key]
        puts $report [format "%46s worst: %s -> %s" "" $start $end]
    }
}
puts $report "FIGURE endpoints_below [llength $paths]"
puts $report "FIGURE families [dict size $families]"
close $report
