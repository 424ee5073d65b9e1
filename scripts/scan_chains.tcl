source flow/setup.tcl
set database $::env(CHECK_DB)
set out_dir $::env(CHAIN_DIR)
set stitch_log $::env(STITCH_LOG)
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $database
set block [ord::get_db_block]

proc plain_name {inst} {
    string map {\\/ /} [$inst getName]
}

# the next chain element behind a net: the scan input of a flop, the data input of a lockup latch
# or a scan_out port, reached through any buffers and inverters that repair put on the way
proc next_element {net} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        if {[dict exists $visited [$current getName]]} continue
        dict set visited [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: net [$net getName] leads to [llength $found] chain elements: [lmap item $found { lindex $item 1 }]"
    }
    lindex $found 0
}

# expected lengths as the stitching logged them
set stitched {}
if {![file exists $stitch_log]} {
    error "no stitching log at $stitch_log"
}
# a placement newer than the layout belongs to a flow run still under way
if {[file mtime $stitch_log] > [file mtime $database]} {
    error "$stitch_log is newer than $database"
}
set log [open $stitch_log]
foreach line [split [read $log] \n] {
    if {[regexp {^scan: chain (\d+) has (\d+) flops} $line -> chain length]} {
        dict set stitched $chain $length
    }
}
close $log
if {![dict size $stitched]} {
    error "$stitch_log names no chain"
}

file mkdir $out_dir
set summary [open $out_dir/chains.txt w]
set order [open $out_dir/order.txt w]
set failures 0
set total 0
set chains 0
say [format "%-6s %8s %8s %10s %8s" chain flops lockups inversions stitched]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
        expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]} }]] {
    regexp {\[(\d+)\]} $bterm -> chain
    set net [[$block findBTerm $bterm] getNet]
    set flops 0
    set lockups 0
    set inversions 0
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_element $net] kind element path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} break
        puts $order "$chain $kind [plain_name $element]"
        if {$kind eq "flop"} {
            incr flops
            incr inversions
            set net [[$element findITerm QN] getNet]
        } else {
            incr lockups
            set net [[$element findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "scan: chain $chain ends open at [plain_name $element]"
        }
    }
    if {$element ne "scan_out\[$chain\]"} {
        error "scan: chain $chain from $bterm ends at $element"
    }
    set expected [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : "none"}]
    say [format "%-6s %8d %8d %10d %8s" $chain $flops $lockups $inversions $expected]
    if {$expected ne $flops} {
        say "FAIL  chain $chain holds $flops flops in the layout, $expected at stitching"
        incr failures
    }
    puts $summary "$chain $flops [expr {$inversions % 2}]"
    incr total $flops
    incr chains
}
close $summary
close $order
say "FIGURE scan_chains $chains"
say "FIGURE scan_flops $total"
if {$failures} {
    exit 1
}
