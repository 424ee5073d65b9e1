source flow/setup.tcl
source flow/timing.tcl
set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set views $::env(CHECK_VIEWS)
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

read_db $database
set ::clock_tree_built 1
read_mode_constraints $mode

foreach corner $corners {
    set spef $views/cymbal_rcb_$corner.spef
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    read_spef -corner $corner $spef
}

# setup at the slow corner, hold at the fast one
set scenes [scene_names]
set slow [lsearch -inline -glob $scenes *slow]
set fast [lsearch -inline -glob $scenes *fast]
if {$slow eq "" || $fast eq ""} {
    error "no slow and fast scenes in $scenes"
}

# every clock gate's enable, the worst path into it of each kind
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
    error "no clock gates in $database"
}
say [format "%s: %d clock gates, enable slack in ps (setup at %s, hold at %s)" $mode [llength $gates] $slow $fast]
say [format "%-62s %-6s %8s %8s %6s  %s" gate kind setup hold stages "setup startpoint"]
set worst_setup {}
set worst_hold {}
set failed 0
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins $name/ENA]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
    set kind [expr {[is_memory [get_cells -of_objects [lindex $loads 0]]] ? "memory" : "bank"}]
    set setup_path [lindex [find_timing_paths -to $enable -path_delay max -scenes $slow -group_path_count 1] 0]
    set hold_path [lindex [find_timing_paths -to $enable -path_delay min -scenes $fast -group_path_count 1] 0]
    if {$setup_path eq "" || $hold_path eq ""} {
        say "FAIL  $name: no timed path to its enable in $mode"
        incr failed
        continue
    }
    set setup [ps [$setup_path slack]]
    set hold [ps [$hold_path slack]]
    set stages [expr {[llength [path_points $setup_path]] / 2}]
    say [format "%-62s %-6s %8.1f %8.1f %6d  %s" $name $kind $setup $hold $stages \
        [get_full_name [path_startpoint $setup_path]]]
    lappend worst_setup $setup
    lappend worst_hold $hold
    if {$setup < 0 || $hold < 0} {
        say "FAIL  $name: enable slack below zero"
        incr failed
    }
}

if {[llength $worst_setup]} {
    say [format "FIGURE gate_enable_setup_ps %.1f" [tcl::mathfunc::min {*}$worst_setup]]
    say [format "FIGURE gate_enable_hold_ps %.1f" [tcl::mathfunc::min {*}$worst_hold]]
}
if {$failed} {
    say "FAIL  $failed of [llength $gates] gates"
} else {
    say "PASS  every enable of [llength $gates] gates timed and met in $mode"
}
close $report
