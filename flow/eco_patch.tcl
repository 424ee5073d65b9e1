source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/scan.tcl
source flow/eco_scan.tcl
source $::env(ECO_NETLIST_HOOK)

set start_db $::env(ECO_START_DB)
set reports $build_dir/reports
file mkdir $reports

# figures of a database

proc eco_fill {master} {
    expr {[lsearch -exact $::fill_cells $master] >= 0}
}

# name -> {master x y orient status} of every cell, fill aside
proc eco_instances {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[eco_fill $master]} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc eco_fill_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![eco_fill $master]} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# cells whose outputs reach no pin, which the sweep leaves as they are
proc eco_dead_cells {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_dead $inst]} { dict set dead [$inst getName] 1 }
    }
    return $dead
}

proc eco_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
    }
    return [expr {$outputs > 0}]
}

# name -> sorted pins of every signal net
proc eco_net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# name -> the wire of every routed signal net, as the database encodes it
proc eco_wires {} {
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

proc eco_drc_count {path} {
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# worst setup and hold, in ps, of every path through a cell or a net that the ECO touched, in each scene:
# through the outputs of the cells and the drivers of the nets, and into the data pins of the new registers
proc eco_touched_slacks {cell_names net_names} {
    set block [ord::get_db_block]
    set through {}
    set ends {}
    foreach name $cell_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                lappend through [timing_pin $iterm]
            } elseif {[eco_is_register $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend ends [timing_pin $iterm]
            }
        }
    }
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend through [timing_pin $driver] }
    }
    set through [lsort -unique $through]
    foreach scene [scene_names] {
        set line [format "%-18s" $scene]
        foreach delay {max min} label {setup hold} {
            set paths {}
            if {[llength $through]} {
                lappend paths {*}[find_timing_paths -path_delay $delay -scenes $scene -through $through \
                    -group_path_count 1]
            }
            if {[llength $ends]} {
                lappend paths {*}[find_timing_paths -path_delay $delay -scenes $scene -to $ends -group_path_count 1]
            }
            set slacks [lmap path $paths { sta::time_sta_ui [$path slack] }]
            set slacks [lmap slack $slacks { expr {[string is double -strict $slack] ? $slack : [continue]} }]
            append line [format "  %s worst %8s" $label [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]]
        }
        puts "eco: touched paths $line"
    }
}

proc eco_is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(DFF|SDF|DLL|DHL)} $master] && [$inst findITerm CLK] ne "NULL"}
}

proc eco_rerouted {start_wires end_wires} {
    set rerouted {}
    dict for {name code} $end_wires {
        if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $code} { lappend rerouted $name }
    }
    return $rerouted
}

# start

read_db $start_db
set block [ord::get_db_block]
set renamed [eco_prepare_netlist $netlist]
set ::clock_tree_built 1
read_all_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers

set start_cells [eco_instances]
set start_fill [eco_fill_cells]
set start_pins [eco_net_pins]
set start_wires [eco_wires]
set start_dead [eco_dead_cells]
puts "eco: start $start_db, [dict size $start_cells] cells, [dict size $start_fill] fill cells,\
    [dict size $start_wires] routed nets"

timing_extraction $platform/rcx_patterns.rules
puts "eco: timing of the start database, every mode at both corners"
report_scene_slacks

# the new netlist with the chains of the database

set scan [eco_scan_netlist $build_dir/eco_netlist.v]
puts "eco: $build_dir/eco_netlist.v: [dict get $scan scan_flops] scan flops keep their cells and chains,\
    [dict get $scan kept_cells] registers keep the cell of the database,\
    [llength [dict get $scan latches]] lockup latches ([join [dict get $scan latches]]),\
    [dict get $scan scan_outputs] scan outputs"
foreach entry [dict get $scan changed_kind] {
    lassign $entry name was now
    puts "eco: register $name changes from $was to $now and leaves its chain"
}
foreach name [dict get $scan bridged] {
    puts "eco: the chains pass over $name, which the netlist no longer has as a scan flop"
}
foreach entry [dict get $scan new_registers] {
    puts "eco: new register [lindex $entry 0] ([lindex $entry 1]) stays out of the chains"
}

# the netlist into the routed database

remove_fillers
global_route -start_incremental
set changed [eco_take_netlist $build_dir/eco_netlist.v]
puts "eco: the netlist update changed the pins of $changed nets"

# registers that the new synthesis named anew keep their cell, place and chain under the new name; the figures of
# the start follow them
eco_rename_registers $renamed
set names {}
foreach entry $renamed {
    lassign $entry old new
    puts "eco: register $old takes the name $new of the new netlist"
    dict set names $old $new
    foreach figures {start_cells start_dead} {
        if {[dict exists [set $figures] $old]} {
            dict set $figures $new [dict get [set $figures] $old]
            dict unset $figures $old
        }
    }
}
proc eco_new_name {names name} {
    expr {[dict exists $names $name] ? [dict get $names $name] : $name}
}
dict for {net pins} $start_pins {
    set now [lmap pin $pins { list [eco_new_name $names [lindex $pin 0]] [lindex $pin 1] }]
    if {$now ne $pins} { dict set start_pins $net [lsort $now] }
}
set start_links {}
dict for {link source} [dict get $scan start_links] {
    lset link 0 [eco_new_name $names [lindex $link 0]]
    lset source 1 [eco_new_name $names [lindex $source 1]]
    dict set start_links $link $source
}
dict set scan start_links $start_links
set plain_names {}
dict for {old new} $names { dict set plain_names [eco_plain $old] [eco_plain $new] }
dict set scan bridged [lmap name [dict get $scan bridged] { eco_new_name $plain_names $name }]

# dead gates: cells whose outputs no longer reach a pin; those that were so at the start stay
set swept {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [eco_sequential [$master getName]] || ![eco_dead $inst]} continue
        set name [$inst getName]
        if {[dict exists $start_dead $name]} continue
        lappend swept $name
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
puts "eco: [llength $swept] dead gates swept"

# places: every start cell is held while the new and changed cells are legalized beside their logic

proc eco_changed_cells {start_cells} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[eco_fill $master]} continue
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne $master} {
            lappend changed $inst
        }
    }
    return $changed
}

# holds every start cell that the ECO left as it was; returns what to give back
proc eco_hold_start_cells {start_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        lassign [dict get $start_cells $name] master x y orient status
        if {[[$inst getMaster] getName] ne $master || $status ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

proc eco_release {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

set new_cells [eco_changed_cells $start_cells]
puts "eco: [llength $new_cells] new or changed cells to place"
set held [eco_hold_start_cells $start_cells]
set_placement_padding -global -left 0 -right 0
detailed_placement
eco_release $held

# clocks: a new register hangs on the nearest leaf of its own tree; no tree cell moves or changes

# leaf nets of the trees: driven by a tree buffer, with registers among the loads; name -> {domain x y}
proc eco_clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![eco_is_register [$iterm getInst]]} continue
            lassign [[$driver getInst] getLocation] x y
            dict set leaves [$net getName] [list [scan_domain [$iterm getInst]] $x $y]
            break
        }
    }
    return $leaves
}

set leaves [eco_clock_leaves]
set clock_moves {}
foreach inst $new_cells {
    if {![eco_is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set domain [scan_domain $inst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf leaf_domain leaf_x leaf_y
        if {$leaf_domain ne $domain} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of the $domain tree for [$inst getName]"
    }
    set now [$clock_pin getNet]
    if {$now ne "NULL" && [$now getName] eq $best} {
        puts "eco: [$inst getName] ($domain) stays on leaf $best, [ord::dbu_to_microns $best_distance] um from its buffer"
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    lappend clock_moves [$inst getName]
    puts "eco: [$inst getName] ($domain) moves to leaf $best, [ord::dbu_to_microns $best_distance] um from its buffer"
}

# routes: the nets whose pins changed or moved lose their wires; global routes follow the edits

set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set now_pins [eco_net_pins]
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $now_pins $name]}]
    if {!$touched} {
        foreach pin [dict get $now_pins $name] {
            if {[dict exists $new_names [lindex $pin 0]]} { set touched 1; break }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: $unwired more nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

route_in_detail [lindex [split $signal_layers -] 0] $top_signal_layer $route_time_limit $reports/eco_drc.rpt

timing_extraction $platform/rcx_patterns.rules
puts "eco: timing with the new netlist routed, before repair"
report_scene_slacks
eco_touched_slacks [lmap inst $new_cells { $inst getName }] [eco_rerouted $start_wires [eco_wires]]

# repair of the touched paths: every start cell and net that the ECO left alone is held

set fenced_cells {}
set fenced_nets {}
set end_pins [eco_net_pins]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $new_names $name] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend fenced_cells $inst
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $end_pins $name]} continue
    set touched 0
    foreach pin [dict get $end_pins $name] {
        if {[dict exists $new_names [lindex $pin 0]]} { set touched 1; break }
    }
    if {$touched} continue
    $net setDoNotTouch 1
    lappend fenced_nets $net
}
puts "eco: repair may change [expr {[llength [$block getInsts]] - [llength $fenced_cells]}] cells and\
    [expr {[llength [$block getNets]] - [llength $fenced_nets]}] nets; [llength $fenced_cells] cells and\
    [llength $fenced_nets] nets are held"

set held [eco_hold_start_cells $start_cells]
routed_repair_with_cases $setup_margin $hold_margin $platform/rcx_patterns.rules $route_time_limit $reports/eco_drc.rpt
eco_release $held
foreach inst $fenced_cells { $inst setDoNotTouch 0 }
foreach net $fenced_nets { $net setDoNotTouch 0 }

route_violation_report $reports/eco_drc.rpt
set drc_faults [eco_drc_count $reports/eco_drc.rpt]
check_antennas -report_file $reports/eco_antenna.rpt

# fill, checks, database

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
set wiring_faults [wiring_fault_count]

write_db $build_dir/route.odb
write_def $build_dir/route.def

# what changed against the start

set end_cells [eco_instances]
set end_fill [eco_fill_cells]
set end_wires [eco_wires]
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
set fill_changed 0
dict for {name cell} $start_fill {
    if {![dict exists $end_fill $name] || [dict get $end_fill $name] ne $cell} { incr fill_changed }
}
dict for {name cell} $end_fill {
    if {![dict exists $start_fill $name]} { incr fill_changed }
}
set rerouted [eco_rerouted $start_wires [eco_wires]]
set unrouted {}
dict for {name code} $start_wires {
    if {![dict exists $end_wires $name]} { lappend unrouted $name }
}
set new_registers [lmap entry $added { expr {[eco_sequential [lindex $entry 1]] ? [lindex $entry 0] : [continue]} }]
set clock_cells_changed [llength [lmap entry [concat $removed $resized $moved] {
    expr {[string match clkbuf* [lindex $entry 0]] || [string match *_port [lindex $entry 0]] ? 1 : [continue]} }]]

set lockups [llength [lmap inst [$block getInsts] { expr {[string match scan_lockup_* [$inst getName]] ? 1 : [continue]} }]]
lassign [eco_check_links [dict get $scan start_links] [dict get $scan bridged]] broken bridged

set report [open $reports/eco_changes.txt w]
puts $report "# ECO of $start_db with $netlist"
puts $report "# added: name cell x y orient status (dbu)"
foreach entry $added { puts $report "added $entry" }
puts $report "# removed: name cell x y orient status, as at the start"
foreach entry $removed { puts $report "removed $entry" }
puts $report "# resized: name from to"
foreach entry $resized { puts $report "resized $entry" }
puts $report "# moved: name x y orient at the start, then now"
foreach entry $moved { puts $report "moved $entry" }
puts $report "# new registers outside the scan chains"
foreach name $new_registers { puts $report "unscanned $name" }
puts $report "# registers renamed as the new synthesis names them (same RTL register, other kind of reset or enable):"
puts $report "# same cell, place and chain; a check by name sees the old name removed and the new one added"
foreach entry $renamed { puts $report "renamed $entry" }
puts $report "# registers that left their chain, and flops the chains pass over"
foreach entry [dict get $scan changed_kind] { puts $report "changed_kind $entry" }
foreach name [dict get $scan bridged] { puts $report "bridged $name" }
puts $report "# new registers moved to the nearest leaf of their tree"
foreach name $clock_moves { puts $report "clock_leaf $name" }
puts $report "# nets whose wires changed"
foreach name $rerouted { puts $report "rerouted $name" }
foreach name $unrouted { puts $report "unrouted $name" }
close $report

puts "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
    moved [llength $moved], renamed [llength $renamed]; fill cells changed $fill_changed"
puts "eco: nets rerouted [llength $rerouted], nets gone [llength $unrouted]"
puts "eco: clock tree and port buffer cells removed, resized or moved $clock_cells_changed"
puts "eco: new registers [llength $new_registers], unscanned: [join $new_registers]"
puts "eco: scan links [dict get $scan links] kept, [llength $broken] broken, $bridged bridged; lockup latches $lockups"
foreach link [lrange $broken 0 19] { puts "eco: broken chain link $link" }
puts "eco: $drc_faults routing violations, $wiring_faults wiring faults"
puts "eco: the list of changes is $reports/eco_changes.txt"

# routed timing, after the database is saved, because extraction drops the router's patches
timing_extraction $platform/rcx_patterns.rules
puts "eco: timing of the ECO database, every mode at both corners"
report_scene_slacks
eco_touched_slacks [lmap entry [concat $added $resized $moved] { lindex $entry 0 }] $rerouted
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
report_clock_tree scan_shift scan_clk

if {[llength $broken] || $drc_faults || $wiring_faults} {
    error "eco: [llength $broken] broken chain links, $drc_faults routing violations, $wiring_faults wiring faults"
}
