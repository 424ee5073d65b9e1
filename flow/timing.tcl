proc is_memory {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# clock pins of the registers and memories on one clock; clock gates and the root's own flops are left out
proc clock_sinks {clock} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        set cell [get_cells -of_objects $pin]
        if {[is_memory $cell]} {
            lappend memories $pin
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            lappend registers $pin
        }
    }
    return [list $registers $memories]
}

# the clock's own rising arrival at a pin, early or late; data through the root's enables is left out
proc clock_arrival {pin clock scene side} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {$side eq "min" ? $early : $late}
}

proc arrival_figures {pins clock scene side} {
    set times [lmap pin $pins { clock_arrival $pin $clock $scene $side }]
    set sum [tcl::mathop::+ {*}$times]
    list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# latency from the source pin to the root and to the sinks, at each corner, in ps
proc report_clock_tree {mode clocks} {
    set current [sta::cmd_mode_name]
    set timed $current
    if {[mode_defined $mode]} {
        set_mode $mode
        set timed $mode
    }
    set scenes [mode_scene_names $timed]
    foreach clock $clocks {
        lassign [clock_sinks $clock] registers memories
        if {![llength $registers]} {
            puts "clock $clock: no registers"
            continue
        }
        foreach scene $scenes side {max min} {
            set line [format "%-10s clock %-8s %-16s registers %5d" $mode $clock $scene [llength $registers]]
            lassign [arrival_figures $registers $clock $scene $side] low mean high
            append line [format "  latency min %6.1f mean %6.1f max %6.1f  spread %5.1f" $low $mean $high [expr {$high - $low}]]
            if {[llength $memories]} {
                lassign [arrival_figures $memories $clock $scene $side] low mean high
                append line [format "  memories %6.1f to %6.1f" $low $high]
            }
            puts $line
        }
        foreach root [get_pins -quiet $::clock_roots] {
            if {$clock ni [lmap found [get_property $root clocks] { get_name $found }]} continue
            puts [format "%-10s clock %-8s root %s at %.1f ps (%s, late)" $mode $clock [get_full_name $root] \
                [clock_arrival $root $clock [lindex $scenes 0] max] [lindex $scenes 0]]
        }
        report_clock_skew -clock $clock -scenes [lindex $scenes 0] -digits 1
        report_clock_skew -clock $clock -scenes [lindex $scenes 1] -hold -digits 1
    }
    set_mode $current
}

# worst and total negative slack of each scene, setup and hold, in ps
proc report_scene_slacks {} {
    foreach scene [scene_names] {
        set line [format "%-18s" $scene]
        foreach delay {max min} label {setup hold} {
            set worst [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] { sta::time_sta_ui [$path slack] }]
            set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set total [tcl::mathop::+ 0 {*}[lmap path $failing { sta::time_sta_ui [$path slack] }]]
            append line [format "  %s worst %8.1f tns %10.1f (%d)" $label \
                [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : 0}] $total [llength $failing]]
        }
        puts $line
    }
}
