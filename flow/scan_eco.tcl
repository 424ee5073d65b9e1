source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/scan.tcl
source $::env(ECO_REPAIR_HOOK)

# release 1.2 times scan capture too; the 1.0 flow and the 1.1 stage keep their own lists
set modes {func_hs func_ls scan_shift scan_capture}
set reports $build_dir/reports
file mkdir $reports
set stitch_log [open $build_dir/stitch.log w]

proc say {text} {
    puts $text
    puts $::stitch_log $text
    flush $::stitch_log
}

proc is_fill {master} {
    expr {[lsearch -exact $::fill_cells $master] >= 0}
}

# name -> {master x y orient} of every cell, fill aside
proc cell_places {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_fill $master]} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# name -> the routed wire of every signal net
proc net_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set code {}
        for {set i 0} {$i < [$wire count]} {incr i} {
            lappend code [$wire getOpcode $i] [$wire getData $i]
        }
        dict set wires [$net getName] $code
    }
    return $wires
}

# name -> sorted pins of every signal net
proc net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# repair puts buffers and inverters on chain links
proc is_chain_buffer {master} {
    regexp {^(BUF|HB[0-9]|INV)} $master
}

# the chain element that feeds an input pin, back through buffers and inverters: {kind inst}, kind flop, latch or
# port
proc chain_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst] }
        if {[string match DLL* $master]} { return [list latch $inst] }
        if {![is_chain_buffer $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "scan eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no chain source"
}

# each chain from scan_in to scan_out, as the elements that its links name: flops and latches in order
proc trace_chains {} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set pin SI
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            set pin D
        } else {
            continue
        }
        lassign [chain_source [$inst findITerm $pin]] kind source
        set key [expr {$kind eq "port" ? $source : [$source getName]}]
        if {[dict exists $next $key]} {
            error "scan eco: $key feeds two chain elements"
        }
        dict set next $key $inst
    }
    set chains {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set members {}
        set key "scan_in\[$chain\]"
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            lappend members $inst
            set key [$inst getName]
        }
        lappend chains $members
    }
    return $chains
}

proc chain_flops {members} {
    lmap inst $members { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }
}

# the cell next to scan_out that the chain's last element drives alone: back from the port through buffers and
# inverters, up to a net that has loads besides the path, which may be functional logic
proc scan_out_driver {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_chain_buffer [[[$driver getInst] getMaster] getName]]} {
        error "scan eco: scan_out\[$chain\] is not driven by a buffer or an inverter"
    }
    set inst [$driver getInst]
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [[$inst findITerm A] getNet]
        set before [$input getFirstOutput]
        if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] || $before eq "NULL"} { return $inst }
        if {![is_chain_buffer [[[$before getInst] getMaster] getName]]} { return $inst }
        set inst [$before getInst]
    }
    error "scan eco: scan_out\[$chain\] is behind more than 64 buffers"
}

proc output_net {inst} {
    set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_eco_[$inst getName]_$pin]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# start

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_all_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers

set start_cells [cell_places]
set start_pins [net_pins]
set start_wires [net_wires]
puts "scan eco: start $::env(ECO_START_DB), [dict size $start_cells] cells, [dict size $start_wires] routed nets"

# the worst hold endpoints in capture at FF
proc report_capture_hold {label} {
    puts "scan eco: capture hold at FF, $label"
    foreach path [find_timing_paths -path_delay min -scenes scan_capture_fast -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack] {
        puts [format "scan eco:   %7.1f ps  %s -> %s" [sta::time_sta_ui [$path slack]] \
            [get_full_name [path_startpoint $path]] [get_full_name [$path pin]]]
    }
}

timing_extraction $platform/rcx_patterns.rules
puts "scan eco: timing of the start database, every mode at both corners"
report_scene_slacks
report_capture_hold "start"

# chains of the start

set start_chains [trace_chains]
set start_order {}
set chain 0
foreach members $start_chains {
    set flops [chain_flops $members]
    say "scan eco: start chain $chain has [llength $flops] flops, [expr {[llength $members] - [llength $flops]}] lockup latches"
    lappend start_order {*}$flops
    incr chain
}
set head_nets {}
set tail_drivers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend head_nets [[[lindex $start_chains $chain 0] findITerm SI] getNet]
    lappend tail_drivers [scan_out_driver $chain]
}

# the registers of 1.1 outside the chains: plain flops on the pclk tree, which become scan flops of the same drive

set added_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
    if {[scan_excluded_name [plain_name $inst]]} continue
    lappend added_flops [$inst getName]
}
say "scan eco: [llength $added_flops] registers outside the chains: [join $added_flops]"
set expected_new $::env(ECO_NEW_SCAN_FLOPS)
if {[llength $added_flops] != $expected_new} {
    error "scan eco: [llength $added_flops] unscanned registers found, $expected_new expected"
}
remove_fillers
global_route -start_incremental

# buffers without a load at the start are left as they are
set start_dead {}
foreach inst [$block getInsts] {
    if {![is_chain_buffer [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} { dict set start_dead [$inst getName] 1 }
}

# the swap keeps name, nets, site and orientation; the scan enable comes from the leaf of the enable tree that
# serves the nearest scanned flop, since the port net itself feeds only its port buffer
set new_flops {}
foreach name $added_flops {
    set inst [$block findInst $name]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    if {[scan_domain $inst] ni {core pclk}} {
        error "scan eco: $name is on neither the core tree nor the pclk tree"
    }
    lappend new_flops $inst
}
foreach inst $new_flops {
    set nearest ""
    foreach other $start_order {
        if {$nearest eq "" || [distance $other $inst] < [distance $nearest $inst]} { set nearest $other }
    }
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    say "scan eco: [$inst getName] swapped to [[$inst getMaster] getName], scan enable from the net of [$nearest getName]"
}

# each new flop joins its own tree's part of the order where it lengthens the links least; a core flop goes
# before the last core flop, so that the lockup latch keeps its source

set order $start_order
set core_count [llength [lmap inst $order { expr {[scan_domain $inst] eq "core" ? 1 : [continue]} }]]
foreach inst [lrange $order $core_count end] {
    if {[scan_domain $inst] ne "pclk"} {
        error "scan eco: the start order mixes the trees after flop $core_count"
    }
}
foreach inst $new_flops {
    set core [expr {[scan_domain $inst] eq "core"}]
    set best -1
    set best_cost 0
    set first [expr {$core ? 1 : $core_count + 1}]
    set end [expr {$core ? $core_count : [llength $order]}]
    for {set index $first} {$index < $end} {incr index} {
        set before [lindex $order [expr {$index - 1}]]
        set after [lindex $order $index]
        set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
        if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    set last [lindex $order end]
    if {!$core && [distance $last $inst] < $best_cost} {
        set best [llength $order]
    }
    set order [linsert $order $best $inst]
    incr core_count $core
    say "scan eco: [$inst getName] joins the order at [expr {$best + 1}] of [llength $order]"
}

# cut points: chains 0 to 6 one flop longer than chain 7 where the count does not divide

set count [llength $order]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    lappend chains [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
}

# a new last flop gets the load of the scan_out path on its output, so each chain whose end moves ends on the flop
# with the most setup slack among its last four, measured on the start database

proc setup_slack {inst} {
    set paths [find_timing_paths -path_delay max -through [timing_pin [$inst findITerm QN]] -group_path_count 1]
    set slacks [lmap path $paths { sta::time_sta_ui [$path slack] }]
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set start_tail [lindex [chain_flops [lindex $start_chains $chain]] end]
    if {[[lindex $flops end] getName] eq [$start_tail getName]} continue
    set best [expr {[llength $flops] - 1}]
    set best_slack [setup_slack [lindex $flops end]]
    for {set index [expr {[llength $flops] - 4}]} {$index < [llength $flops] - 1} {incr index} {
        set slack [setup_slack [lindex $flops $index]]
        if {$slack > $best_slack} {
            set best $index
            set best_slack $slack
        }
    }
    say [format "scan eco: chain %d ends on %s, setup slack %.1f ps at the start" $chain \
        [[lindex $flops $best] getName] $best_slack]
    if {$best != [llength $flops] - 1} {
        set tail [lindex $flops $best]
        lset chains $chain [linsert [lreplace $flops $best $best] end $tail]
    }
}

# links: each scan input takes the element before it; a link that changes is wired straight to its source, and a
# chain that passes from the core tree to the pclk tree keeps or gets a lockup latch

set lockup_master [[ord::get_db] findMaster $scan_lockup_master]
set tail_buffer_master BUFx2_ASAP7_75t_R
set changed_links {}
set new_latches {}
set moved_heads {}
set moved_tails {}

proc relink {inst pin net} {
    set iterm [$inst findITerm $pin]
    set now [$iterm getNet]
    if {$now ne "NULL" && [$now getName] eq [$net getName]} return
    $iterm disconnect
    $iterm connect $net
}

set start_source {}
foreach members $start_chains {
    set previous ""
    foreach inst $members {
        if {$previous ne ""} { dict set start_source [$inst getName] [$previous getName] }
        set previous $inst
    }
}
set start_latches {}
foreach members $start_chains {
    foreach inst $members {
        if {[string match scan_lockup_* [$inst getName]]} {
            set flops_before [lsearch -exact $members $inst]
            dict set start_latches [[lindex $members [expr {$flops_before - 1}]] getName] $inst
        }
    }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set head [lindex $flops 0]
    if {[$head getName] ne [[lindex $start_chains $chain 0] getName]} {
        lappend moved_heads [$head getName]
    }
    relink $head SI [lindex $head_nets $chain]
    set previous $head
    foreach inst [lrange $flops 1 end] {
        set source [output_net $previous]
        set source_name [$previous getName]
        if {[scan_domain $previous] ne [scan_domain $inst]} {
            if {[scan_domain $previous] ne "core"} {
                error "scan eco: chain $chain passes from the pclk tree to the core tree at [$inst getName]"
            }
            if {[dict exists $start_latches [$previous getName]]} {
                set latch [dict get $start_latches [$previous getName]]
            } else {
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_eco_$chain]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set latch_net [odb::dbNet_create $block scan_lockup_eco_${chain}_q]
                [$latch findITerm Q] connect $latch_net
                $latch setLocation {*}[$inst getLocation]
                $latch setPlacementStatus PLACED
                lappend new_latches [$latch getName]
            }
            if {[lsearch -exact $new_latches [$latch getName]] >= 0
                    || [dict get $start_source [$latch getName]] ne [$previous getName]} {
                relink $latch D $source
                lappend changed_links "[$latch getName]/D [$previous getName]"
            }
            set source [output_net $latch]
            set source_name [$latch getName]
        }
        if {![dict exists $start_source [$inst getName]] || [dict get $start_source [$inst getName]] ne $source_name} {
            relink $inst SI $source
            lappend changed_links "[$inst getName]/SI $source_name"
        }
        set previous $inst
    }
    set tail [lindex $flops end]
    set start_tail [lindex [chain_flops [lindex $start_chains $chain]] end]
    if {[$tail getName] ne [$start_tail getName]} {
        # a buffer beside the new last flop keeps the wire to the old scan_out driver off its functional net
        lappend moved_tails [$tail getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tail_buffer_master] scan_tail_buffer_$chain]
        [$buffer findITerm A] connect [output_net $tail]
        set buffer_net [odb::dbNet_create $block scan_tail_buffer_${chain}_y]
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
        relink [lindex $tail_drivers $chain] A $buffer_net
        lappend changed_links "scan_out\[$chain\] [$tail getName]"
    }
    say "scan: chain $chain has [llength $flops] flops"
}
say "scan eco: [llength $changed_links] chain links changed, [llength $new_latches] new lockup latches,\
    heads moved [llength $moved_heads], tails moved [llength $moved_tails]"
foreach link $changed_links { say "scan eco: link $link" }

# buffers that only the old links used

set swept {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {![is_chain_buffer [[$inst getMaster] getName]] || [dict exists $start_dead [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
say "scan eco: [llength $swept] buffers of old links removed: [join $swept]"

# places: the swapped flops and new latches are legalized beside their sites, every other cell held

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# routes: nets whose pins changed lose their wires

set now_pins [net_pins]
set changed_cells {}
dict for {name cell} [cell_places] {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} { dict set changed_cells $name 1 }
}
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $now_pins $name]}]
    foreach pin [dict get $now_pins $name] {
        if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1 }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "scan eco: $unwired nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/scan_eco_congestion.rpt
route_in_detail [lindex [split $signal_layers -] 0] $top_signal_layer $route_time_limit $reports/scan_eco_drc.rpt

timing_extraction $platform/rcx_patterns.rules
puts "scan eco: timing with the new links routed, before hold repair"
report_scene_slacks
report_capture_hold "before repair"

# hold repair at FF: only the nets and cells that the ECO touched may change

set end_pins [net_pins]
set fenced {}
foreach inst [$block getInsts] {
    if {[dict exists $changed_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend fenced $inst
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $end_pins $name]} continue
    set touched 0
    foreach pin [dict get $end_pins $name] {
        if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1 }
    }
    if {$touched} continue
    $net setDoNotTouch 1
    lappend fenced $net
}
puts "scan eco: repair may change [llength [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [continue] : 1} }]] nets"
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $changed_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
eco_hold_repair $hold_margin $platform/rcx_patterns.rules $route_time_limit $reports/scan_eco_drc.rpt
foreach inst $held { $inst setPlacementStatus PLACED }
foreach object $fenced { $object setDoNotTouch 0 }

route_violation_report $reports/scan_eco_drc.rpt
set drc_faults 0
if {[file exists $reports/scan_eco_drc.rpt]} {
    set file [open $reports/scan_eco_drc.rpt]
    set drc_faults [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

# fill, checks, database

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
set wiring_faults [eco_wiring_faults]

write_db $build_dir/route.odb
write_def $build_dir/route.def

# what changed against the start

set end_cells [cell_places]
set end_wires [net_wires]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend removed [list $name {*}$cell]
        continue
    }
    set now [dict get $end_cells $name]
    if {[lindex $now 0] ne [lindex $cell 0]} { lappend resized [list $name [lindex $cell 0] [lindex $now 0]] }
    if {[lrange $now 1 3] ne [lrange $cell 1 3]} { lappend moved [list $name {*}[lrange $cell 1 3] {*}[lrange $now 1 3]] }
}
dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name]} { lappend added [list $name {*}$cell] }
}
set rerouted {}
dict for {name code} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $code} { lappend rerouted $name }
}
set end_chains [trace_chains]

set report [open $reports/eco_changes.txt w]
puts $report "# scan ECO of $::env(ECO_START_DB)"
foreach entry $added { puts $report "added $entry" }
foreach entry $removed { puts $report "removed $entry" }
foreach entry $resized { puts $report "resized $entry" }
foreach entry $moved { puts $report "moved $entry" }
foreach link $changed_links {
    set inst [$block findInst [lindex [split [lindex $link 0] /] 0]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [lindex $link 1]]
    }
    puts $report "link $link [$inst getLocation]"
}
foreach name $rerouted { puts $report "rerouted $name" }
close $report

set broken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set traced [lmap inst [chain_flops [lindex $end_chains $chain]] { $inst getName }]
    set planned [lmap inst [lindex $chains $chain] { $inst getName }]
    if {$traced ne $planned} {
        puts "scan eco: chain $chain traces [llength $traced] flops, against [llength $planned] planned"
        incr broken
    }
}
puts "scan eco: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts "scan eco: nets rerouted [llength $rerouted]"
puts "scan eco: $drc_faults routing violations, $wiring_faults wiring faults, $broken chains off their plan"
puts "scan eco: the list of changes is $reports/eco_changes.txt"

timing_extraction $platform/rcx_patterns.rules
puts "scan eco: timing of the ECO database, every mode at both corners"
report_scene_slacks
report_capture_hold "after repair"
report_clock_tree scan_capture scan_clk
close $stitch_log

if {$broken || $drc_faults || $wiring_faults} {
    error "scan eco: $broken chains off their plan, $drc_faults routing violations, $wiring_faults wiring faults"
}
