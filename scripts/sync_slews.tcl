source flow/setup.tcl
set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set views $::env(CHECK_VIEWS)
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# the figures are read at the slow corner alone, so slew_max is the slow value
if {$corners ne "slow"} {
    error "run with FLOW_CORNERS=slow, not $corners"
}

read_db $database
set ::clock_tree_built 1
read_mode_constraints $mode

set spef $views/cymbal_rcb_slow.spef
if {![file exists $spef]} {
    error "no parasitics at $spef"
}
if {[file mtime $spef] < [file mtime $database]} {
    error "$spef is older than $database"
}
read_spef -corner slow $spef

# pairs by name, each checked by its connection below
set pairs {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\/ / \\[ [ \\] ]} [$inst getName]]
    if {[regexp {^(.*/g_bit\[\d+\])\.u_stage1$} $name -> stem]} {
        lappend pairs [list data $stem $name $stem.u_stage2]
    } elseif {[regexp {^(.*_reset_sync)/u_stage1$} $name -> stem]} {
        lappend pairs [list reset $stem $name $stem/u_stage2]
    } elseif {[regexp {^u_clock_mux/u_sync1_(hs|ls)$} $name -> side]} {
        lappend pairs [list enable u_clock_mux/u_sync_$side $name u_clock_mux/u_sync2_$side]
    }
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    get_full_name $net
}

proc clock_of {pin} {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is clocked by [llength $clocks] clocks ($clocks)"
    }
    lindex $clocks 0
}

# buffers that repair inserted between the stages, at most four: cell, input slews and output load of each
proc hops_between {output data} {
    set hops {}
    set net [net_of $output]
    for {set level 0} {$level <= 4} {incr level} {
        if {$net eq ""} { return none }
        set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"]
        if {[lsearch -exact [lmap pin $loads { get_full_name $pin }] [get_full_name $data]] >= 0} {
            return $hops
        }
        if {[llength $loads] != 1} { return none }
        set cell [get_cells -of_objects $loads]
        set master [get_property $cell ref_name]
        if {![string match BUF* $master]} { return none }
        set input [lindex $loads 0]
        set driven [get_pins -of_objects $cell -filter "direction==output"]
        lappend hops [list [get_full_name $cell] $master [get_property $input slew_max_rise] \
            [get_property $input slew_max_fall] [net_load [net_of $driven]]]
        set net [net_of $driven]
    }
    return none
}

# largest total capacitance on a net, pins and wire, in fF
proc net_load {net} {
    sta::with_output_to_variable text { report_net -digits 4 $net }
    if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance for $net"
    }
    expr {$high eq "" ? $low : $high}
}

set failures 0
set counts {data 0 reset 0 enable 0}
set clocks {}
say [format "%-6s %-8s %-46s %-24s %-24s %7s %7s %7s %7s %7s %-7s %-6s %s" pair mode synchronizer first second \
    clk1_r clk2_r d2_r d2_f load clock group buffers]
foreach pair [lsort -index 1 $pairs] {
    lassign $pair group stem first second
    set first_cell [get_property [get_cells $first] ref_name]
    set second_cell [get_property [get_cells -quiet $second] ref_name]
    if {$second_cell eq ""} {
        say "FAIL  $stem has no second stage $second"
        incr failures
        continue
    }
    set output [get_pins $first/QN]
    set data [get_pins $second/D]
    set hops [hops_between $output $data]
    if {$hops eq "none"} {
        say "FAIL  $stem: $first/QN does not drive $second/D"
        incr failures
        continue
    }
    set clock [clock_of [get_pins $second/CLK]]
    if {[clock_of [get_pins $first/CLK]] ne $clock} {
        say "FAIL  $stem: the two stages are on different clocks"
        incr failures
        continue
    }
    dict incr counts $group
    dict set clocks $clock [get_property [get_clocks $clock] period]

    # the clock pins switch on their rising edge, the falling-edge pairs through an inverter
    set clock_first [get_property [get_pins $first/CLK] slew_max_rise]
    set clock_second [get_property [get_pins $second/CLK] slew_max_rise]
    set data_rise [get_property $data slew_max_rise]
    set data_fall [get_property $data slew_max_fall]
    set load [net_load [net_of $output]]
    say [format "SYNC   %-8s %-46s %-24s %-24s %7.2f %7.2f %7.2f %7.2f %7.4f %-7s %-6s %d" $mode $stem $first_cell \
        $second_cell $clock_first $clock_second $data_rise $data_fall $load $clock $group [llength $hops]]
    foreach hop $hops {
        lassign $hop name master rise fall driven
        say [format "HOP    %-8s %-46s %-24s %7.2f %7.2f %7.4f %s" $mode $stem $master $rise $fall $driven $name]
    }
}

say ""
dict for {clock period} $clocks {
    say [format "CLOCK  %s %s period %.1f" $mode $clock $period]
}

# sixteen data pairs, two reset and two mux enable pairs
foreach {group expected} {data 16 reset 2 enable 2} {
    set found [dict get $counts $group]
    say [format "FIGURE %s_pairs_%s %d" $group $mode $found]
    if {$found != $expected} {
        say "FAIL  $mode: $found $group synchronizers found, $expected expected"
        incr failures
    }
}
close $report
if {$failures} {
    exit 1
}
