source flow/setup.tcl
set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set views $::env(CHECK_VIEWS)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set core_clock [dict get {func_hs clk_hs func_ls clk_ls} $mode]
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $database
set ::clock_tree_built 1
read_mode_constraints $mode

# parasitics of the routed block, one file a corner
foreach corner $corners {
    set spef $views/cymbal_rcb_$corner.spef
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    if {[file mtime $spef] < [file mtime $database]} {
        error "$spef is older than $database"
    }
    read_spef -corner $corner $spef
}

# not core registers: the enable synchronizers run on the source clock ahead of the root,
# and the reset synchronizers only release the reset
set excluded_patterns {u_clock_mux/* *reset_sync/*}

proc excluded {name} {
    foreach pattern $::excluded_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# sinks: register clock pins on the core clock and every clock pin of the macros
set sinks {}
set excluded_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks $core_clock]] {
    set name [get_full_name $pin]
    if {[excluded $name]} {
        lappend excluded_pins $name
    } else {
        dict set sinks $name [list register $pin]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set name [string map {\\/ /} [$inst getName]]/[[$iterm getMTerm] getName]
        dict set sinks $name [list macro [get_pins $name]]
    }
}
if {![dict size $sinks]} {
    error "$mode: no sinks on $core_clock"
}

# rising arrival of the core clock at a pin, from its source pin, in ps
proc arrival {pin scene side} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($::core_clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
        error "$::mode: no rising arrival of $::core_clock at [get_full_name $pin]"
    }
    expr {$side eq "min" ? $early : $late}
}

# late arrivals at the slow corner, early at the fast corner
set failures 0
set figures {}
set extremes {}
say [format "\n%-8s %-7s %-6s %-5s %8s %8s %8s %8s %8s %10s %6s" mode clock corner side registers \
    min mean max macros insertion skew]
foreach corner $corners side {max min} {
    set times {}
    set macro_times {}
    set named {}
    dict for {name sink} $sinks {
        lassign $sink kind pin
        set time [arrival $pin $corner $side]
        lappend times $time
        lappend named [list $time $name]
        if {$kind eq "macro"} { lappend macro_times $time }
    }
    set named [lsort -real -index 0 $named]
    lappend extremes [format "%-8s %-6s earliest %7.1f  %s" $mode $corner {*}[lindex $named 0]] \
        [format "%-8s %-6s latest   %7.1f  %s" $mode $corner {*}[lindex $named end]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    say [format "%-8s %-7s %-6s %-5s %8d %8.1f %8.1f %8.1f %8d %10.1f %6.1f" $mode $core_clock $corner $side \
        [expr {[llength $times] - [llength $macro_times]}] $low $mean $high [llength $macro_times] $high $skew]
    if {[llength $macro_times]} {
        say [format "%-8s %-7s %-6s macros %.1f to %.1f ps" $mode $core_clock $corner \
            [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    dict set figures $corner [list $high $skew]
}

say ""
say [join $extremes \n]
say "\nleft out of the core sinks ([llength $excluded_pins]): mux enable and reset synchronizer flops"
foreach name $excluded_pins {
    say "  $name"
}

set insertion [tcl::mathfunc::max {*}[lmap corner $corners { lindex [dict get $figures $corner] 0 }]]
set skew [tcl::mathfunc::max {*}[lmap corner $corners { lindex [dict get $figures $corner] 1 }]]
say ""
say [format "FIGURE insertion_ps_%s %.1f" $mode $insertion]
say [format "FIGURE skew_ps_%s %.1f" $mode $skew]

if {$insertion > $insertion_limit} {
    say [format "FAIL  %s insertion delay %.1f ps from %s over %s ps" $mode $insertion $core_clock $insertion_limit]
    incr failures
} else {
    say [format "PASS  %s insertion delay %.1f ps from %s within %s ps" $mode $insertion $core_clock $insertion_limit]
}
if {$skew > $skew_limit} {
    say [format "FAIL  %s core skew %.1f ps over %s ps" $mode $skew $skew_limit]
    incr failures
} else {
    say [format "PASS  %s core skew %.1f ps within %s ps" $mode $skew $skew_limit]
}
if {$failures} {
    exit 1
}
