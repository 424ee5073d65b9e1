source flow/setup.tcl
set corner [lindex $corners 0]
set window $::env(SCAN_ENABLE_WINDOW_PS)
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_mode_constraints scan_capture
read_spef -corner $corner $::env(CHECK_VIEWS)/cymbal_rcb_$corner.spef

# scan_en as the tester drives it between the last shift edge and the capture pulse: free, and anywhere in the
# input window after the mean clock arrival
set enable [get_ports scan_en]
unset_case_analysis $enable
set arrival [at_mean_arrival scan_clk]
set_input_delay {*}$arrival -max $window $enable
set_input_delay {*}$arrival -min 0 $enable

# spare flops have their scan enable tied
set spare_names [expr {[info exists ::env(SPARE_NAMES)] ? $::env(SPARE_NAMES) : ""}]
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {$spare_names ne "" && [regexp $spare_names [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend pins [timing_pin [$inst findITerm SE]] }
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -from $enable -to $pins -path_delay $delay -group_path_count [llength $pins] \
    -endpoint_path_count 1]
if {[llength $paths] != [llength $pins]} {
    error "[llength $paths] timed paths from scan_en for [llength $pins] scan enable pins"
}
set worst ""
foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
}
set slack [sta::time_sta_ui [$worst slack]]
set check [dict get {max setup min hold} $delay]
say [format "%s %s: %d scan enable pins, worst %s slack %.1f ps at %s, input window %d ps" $corner $delay \
    [llength $pins] $check $slack [get_full_name [$worst pin]] $window]
say [format "FIGURE scan_enable_%s_slack_ps %.1f" $check $slack]
if {$slack < 0} {
    say "FAIL  scan_en misses $check at [get_full_name [$worst pin]] by [format %.1f [expr {-$slack}]] ps"
} else {
    say "PASS  scan_en meets $check at every scan enable pin"
}
close $report
