source flow/setup.tcl
set views $::env(CHECK_VIEWS)
set tool_words $::env(VIEWS_TOOL_WORDS)
set corner [lindex $corners 0]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc verdict {passed text} {
    if {$passed} {
        say "PASS  $text"
    } else {
        say "FAIL  $text"
        incr ::failures
    }
}

proc read_lines {path} {
    if {![file exists $path]} {
        error "no $path"
    }
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    return $lines
}

# commands of a written SDC, with continued lines joined
proc sdc_commands {path} {
    set commands {}
    set command ""
    foreach line [read_lines $path] {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        if {[string trim $command] ne ""} {
            lappend commands [string trim $command]
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        error "$path ends inside a command"
    }
    return $commands
}

# what ties a written SDC to this machine: a command other than an SDC one (source among them), an absolute path,
# a tool's name or a library file
proc outside_references {commands} {
    set found {}
    foreach command $commands {
        set command [string map [list \\\n " "] $command]
        regexp {^\S*} $command first
        set reasons {}
        if {![string match #* $command] && ![regexp {^(current_design|group_path|create_\w+|set_\w+)$} $first]} {
            lappend reasons "command $first"
        }
        if {[regexp {(^|[\s\{\"\[])~?/\w} $command]} {
            lappend reasons "absolute path"
        }
        if {[regexp -nocase {\.(lib|lef|db|tcl|sdc|v)(\.gz)?\M} $command]} {
            lappend reasons "file name"
        }
        foreach word $::tool_words {
            if {[regexp -nocase "\\m$word\\M" $command]} {
                lappend reasons $word
            }
        }
        if {[llength $reasons]} {
            lappend found "[join $reasons {, }]: [string range $command 0 79]"
        }
    }
    return $found
}

# the ports that check_setup finds without an input or output delay
proc ports_without_delay {} {
    sta::with_output_to_variable text { check_setup -verbose -no_input_delay -no_output_delay }
    set missing {}
    set unparsed {}
    set expected 0
    set listed 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:are|is) (\d+) (?:input|output) ports? missing set_(?:input|output)_delay\.$} \
                $line -> count]} {
            incr expected $count
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            lappend missing $name
            incr listed
        } else {
            lappend unparsed $line
        }
    }
    if {$listed != $expected} {
        lappend unparsed "check_setup counted $expected ports and listed $listed"
    }
    return [list $missing $unparsed]
}

# each port as clock, case 0 or 1, delay or none, in the mode of commands
proc port_kinds {ports} {
    lassign [ports_without_delay] missing unparsed
    set kinds {}
    foreach name $ports {
        set pin [sta::get_port_pin [get_ports $name]]
        set value [sta::pin_case_logic_value $pin]
        if {[sta::is_clock_src $pin]} {
            dict set kinds $name clock
        } elseif {$value in {0 1}} {
            dict set kinds $name "case $value"
        } elseif {$name in $missing} {
            dict set kinds $name none
        } else {
            dict set kinds $name delay
        }
    }
    return [list $kinds $unparsed]
}

proc clock_list {} {
    set clocks {}
    foreach clock [all_clocks] {
        set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
        lappend clocks [format "%s %g %s" [get_name $clock] [get_property $clock period] [join $sources ,]]
    }
    return [lsort $clocks]
}

# each mode in a mode of its own, with a scene at this corner; the first one takes over the default mode and scene
proc make_mode {name} {
    set_mode $name
    if {[llength [sta::get_modes]] > 1} {
        define_scene ${name}_$::corner -mode $name -liberty [dict get $::corner_libraries $::corner]
    }
}

# the lines that a read printed, or the error that stopped it
proc read_constraints {path} {
    if {![file exists $path]} {
        return [list "stopped: no $path"]
    }
    if {[catch { sta::with_output_to_variable text { read_sdc $path } } message]} {
        return [list "stopped: $message"]
    }
    return [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
}

read_verilog $views/cymbal_rcb.v
link_design cymbal_rcb
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
say [format "%s at the %s corner: %d ports" $views/cymbal_rcb.v $corner [llength $ports]]

# the written constraints first, so that nothing of the project is loaded while they are read
set written {}
foreach mode_name $modes {
    set path $views/cymbal_rcb_$mode_name.sdc
    set commands [sdc_commands $path]
    make_mode $mode_name
    dict set written $mode_name [list $path $commands [outside_references $commands] [read_constraints $path]]
}

# the project's constraints beside them, without the clock tree
set source_messages {}
foreach mode_name $modes {
    make_mode ${mode_name}_source
    dict set source_messages $mode_name [read_constraints constraints/$mode_name.sdc]
}

say [format "\n%-11s %8s %8s %9s %6s %6s %6s %6s %6s %9s  %s" mode commands messages unmatched clock case delay \
    none ports mismatches clocks]
set results {}
foreach mode_name $modes {
    lassign [dict get $written $mode_name] path commands references messages
    set unmatched [llength [lsearch -all -regexp $messages \
        {not found|matches nothing|is empty|no valid|STA-0366|STA-0351|STA-3399}]]

    set_mode ${mode_name}_source
    lassign [port_kinds $ports] source_kinds source_unparsed
    set source_clocks [clock_list]
    set_mode $mode_name
    lassign [port_kinds $ports] kinds unparsed
    set clocks [clock_list]

    set mismatches {}
    foreach name $ports {
        if {[dict get $kinds $name] ne [dict get $source_kinds $name]} {
            lappend mismatches "$name [dict get $kinds $name], source [dict get $source_kinds $name]"
        }
    }
    set counts [lmap kind {clock case delay none} {
        llength [lsearch -all -glob [dict values $kinds] "$kind*"]
    }]
    say [format "%-11s %8d %8d %9d %6d %6d %6d %6d %6d %9d  %s" $mode_name [llength $commands] \
        [llength $messages] $unmatched {*}$counts [llength $ports] [llength $mismatches] \
        [join [lmap clock $clocks { join [lrange $clock 0 1] / }] " "]]
    dict set results $mode_name [list $path $commands $references $messages $unmatched \
        [concat $source_unparsed $unparsed] $mismatches $source_clocks $clocks]
}

foreach mode_name $modes {
    lassign [dict get $results $mode_name] path commands references messages unmatched unparsed mismatches \
        source_clocks clocks
    set source_lines [dict get $source_messages $mode_name]
    say ""
    say "FIGURE sdc_commands_$mode_name [llength $commands]"
    say "FIGURE sdc_outside_references_$mode_name [llength $references]"
    say "FIGURE sdc_messages_$mode_name [llength $messages]"
    say "FIGURE sdc_unmatched_$mode_name $unmatched"
    say "FIGURE ports_mismatched_$mode_name [llength $mismatches]"
    foreach line [lrange $references 0 4] {
        say "  $line"
    }
    verdict [expr {![llength $references]}] [format "%s %s: %d of %d commands source a file or name a tool,\
        a path or a file" $mode_name [file tail $path] [llength $references] [llength $commands]]
    foreach line [lrange $messages 0 4] {
        say "  $line"
    }
    verdict [expr {![llength $messages]}] \
        "$mode_name [llength $commands] commands read, [llength $messages] lines printed,\
        $unmatched for objects not found"

    foreach line [lrange $source_lines 0 4] {
        say "  constraints/$mode_name.sdc: $line"
    }
    foreach line [lrange $unparsed 0 4] {
        say "  unparsed: $line"
    }
    foreach line [lrange $mismatches 0 9] {
        say "  $line"
    }
    verdict [expr {![llength $source_lines] && ![llength $unparsed] && ![llength $mismatches]}] \
        "$mode_name [llength $mismatches] of [llength $ports] ports constrained otherwise than by\
        constraints/$mode_name.sdc"

    foreach clock $clocks {
        if {$clock ni $source_clocks} { say "  written only: $clock" }
    }
    foreach clock $source_clocks {
        if {$clock ni $clocks} { say "  source only: $clock" }
    }
    set names [join [lmap clock $clocks { join [lrange $clock 0 1] " " }] ", "]
    set source_names [join [lmap clock $source_clocks { join [lrange $clock 0 1] " " }] ", "]
    verdict [expr {[llength $clocks] && $clocks eq $source_clocks}] \
        "$mode_name clocks $names, in the source $source_names"
}

# clock-to-output of each output pin, the largest first entry of its clock arcs, in ps
proc clock_to_output {path} {
    set library ""
    set pin ""
    set clocked 0
    set wanted 0
    set delays {}
    foreach line [read_lines $path] {
        if {[regexp {^\s*library\s*\(\s*"?([^\")\s]+)} $line -> name]} {
            set library $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^\")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set clocked 0
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set clocked 0
        } elseif {[regexp {^\s*timing_type\s*:\s*"?(rising_edge|falling_edge)} $line]} {
            set clocked 1
        } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set wanted $clocked
        } elseif {$wanted && [regexp {^\s*values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
            if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
                dict set delays $pin $value
            }
            set wanted 0
        }
    }
    return [list $library $delays]
}

# each corner's model holds its own delays: every clock-to-output arc of the fast model well below the slow one
set fastest_share 0.8
set models {}
foreach mode_name $modes {
    lappend models $mode_name cymbal_rcb_$mode_name cymbal_rcb_$mode_name
}
lappend models corner cymbal_rcb cymbal_rcb_[lindex $modes 0]
say ""
foreach {label stem library} $models {
    lassign [clock_to_output $views/${stem}_slow.lib] slow_library slow_delays
    lassign [clock_to_output $views/${stem}_fast.lib] fast_library fast_delays
    set problems {}
    if {$slow_library ne "${library}_slow" || $fast_library ne "${library}_fast"} {
        lappend problems "libraries $slow_library and $fast_library, not ${library}_slow and ${library}_fast"
    }
    if {![dict size $slow_delays] || [lsort [dict keys $slow_delays]] ne [lsort [dict keys $fast_delays]]} {
        lappend problems "clocked outputs [dict size $slow_delays] slow and [dict size $fast_delays] fast"
    }
    set worst {0.0 none 0 0}
    dict for {pin slow} $slow_delays {
        if {![dict exists $fast_delays $pin] || $slow <= 0} continue
        set fast [dict get $fast_delays $pin]
        if {$fast / $slow > [lindex $worst 0]} {
            set worst [list [expr {$fast / $slow}] $pin $fast $slow]
        }
    }
    say [format "FIGURE clock_to_output_share_%s %.3f" $label [lindex $worst 0]]
    foreach line $problems {
        say "  $line"
    }
    set text [format "%s_slow.lib, %s_fast.lib: fast clock-to-output at most %.2f of slow (%s %.1f against %.1f ps),\
        limit %.2f" $stem $stem {*}$worst $fastest_share]
    set share [lindex $worst 0]
    verdict [expr {![llength $problems] && $share > 0 && $share <= $fastest_share}] $text
}

# pin order: each netlist port once, on a known edge and layer, within the edge and in order along it
set pins_path $views/cymbal_rcb_pins.txt
set lines [read_lines $pins_path]
set size {}
foreach line [read_lines $views/cymbal_rcb.lef] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
        break
    }
}
set problems {}
if {![llength $size]} {
    lappend problems "no SIZE in cymbal_rcb.lef"
    set size {0 0}
}
lassign $size width height
if {![regexp {^port\s+edge\s+position_um\s+layer\s*$} [lindex $lines 0]]} {
    lappend problems "unparsed header: [lindex $lines 0]"
}
set seen {}
set last {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+)\s+(west|north|east|south)\s+(\d+\.\d+)\s+(\S+)\s*$} $line -> name edge position layer]} {
        lappend problems "unparsed: $line"
        continue
    }
    dict incr seen $name
    set length [expr {$edge in {west east} ? $height : $width}]
    if {$position > $length} {
        lappend problems "$name at $position um beyond the $edge edge of $length um"
    }
    if {[dict exists $last $edge] && $position < [dict get $last $edge]} {
        lappend problems "$name out of order on the $edge edge"
    }
    dict set last $edge $position
    if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL"} {
        lappend problems "$name on $layer, which the technology lacks"
    }
}
foreach name $ports {
    if {![dict exists $seen $name]} {
        lappend problems "$name missing"
    } elseif {[dict get $seen $name] > 1} {
        lappend problems "$name listed [dict get $seen $name] times"
    }
}
dict for {name count} $seen {
    if {$name ni $ports} {
        lappend problems "$name is no port of the netlist"
    }
}
say ""
say "FIGURE pin_order_lines [llength $lines]"
foreach line [lrange $problems 0 9] {
    say "  $line"
}
verdict [expr {![llength $problems] && [llength $lines] == [llength $ports] + 1}] \
    "[file tail $pins_path] has [llength $lines] lines, a header and each of [llength $ports] ports once"

if {$failures} {
    exit 1
}
