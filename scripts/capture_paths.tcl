source flow/setup.tcl
source flow/scan.tcl
set corner [lindex $corners 0]
set count $::env(PATHS_COUNT)
set report [open $::env(CHECK_REPORT) w]

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_mode_constraints scan_capture
read_spef -corner $corner $::env(CHECK_VIEWS)/cymbal_rcb_$corner.spef

# the tree behind a register, by its clock root, or a memory
proc tree {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { return memory }
    if {[$inst findITerm CLK] eq "NULL"} { return [[$inst getMaster] getName] }
    scan_domain $inst
}

proc pin_kind {pin} {
    expr {[get_name $pin] in {RESETN SETN} ? "clear" : "data"}
}

# hold at FF of the register paths in capture, grouped by the trees they join; the data pins only, since the scan
# inputs are not selected in capture
set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set worst {}
set counts {}
foreach path $paths {
    set end [$path pin]
    if {[get_property $end direction] ne "input" || [get_name $end] in {SI SE}} continue
    set start [path_startpoint $path]
    if {[get_property $start is_port] || [get_property $end is_port]} continue
    set key "[tree $start] -> [tree $end] [pin_kind $end]"
    dict incr counts $key
    if {![dict exists $worst $key]} { dict set worst $key $path }
}
puts $report "scan_capture $corner hold, the $count worst endpoints read, data pins of registers only (ps)"
dict for {key path} $worst {
    puts $report [format "%-22s %5d paths read, worst %7.1f  %s -> %s" $key [dict get $counts $key] \
        [sta::time_sta_ui [$path slack]] [get_full_name [path_startpoint $path]] [get_full_name [$path pin]]]
}
foreach key {"pclk -> core data" "core -> pclk data"} {
    if {![dict exists $worst $key]} {
        puts $report "FAIL  no $key path among the $count worst"
    }
}
puts $report "FIGURE capture_paths_read [llength $paths]"
close $report
