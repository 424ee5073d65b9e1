# holds the placed design and the flow's settings to the floorplan and scan targets
source flow/setup.tcl
set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb
if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# outline
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
verdict [expr {abs($width / $height - 1.5) < 0.01}] [format "core %.2f x %.2f um is 3:2" $width $height]
verdict [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] "core matches the settings"

# utilization: cells with taps, scan and buffers, and macros, over the core; fill and decap left out
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]
lassign $placed_utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% within %.0f to %.0f%% at %s (target %.0f%% routed)" $utilization $low $high $stage $utilization_target]

# macros: orientation, halo kept free of cells, inside the core
set halo [ord::microns_to_dbu $macro_halo]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach macro $macros {
    set name [$macro getName]
    verdict [expr {[$macro getOrient] in {R0 MY}}] "$name orientation [$macro getOrient]"
    set box [$macro getBBox]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
            [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] "$name halo of $macro_halo um holds $intruders cells"
}

# pins on their edges
set die [$block getDieArea]
foreach {region names} $pin_regions {
    lassign [split $region :] edge stretch
    lassign [split $stretch -] from to
    set misplaced {}
    foreach pattern $names {
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch $edge {
                left   { set ok [expr {[$box xMin] == [$die xMin] && $y >= $from && $y <= $to}] }
                right  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $from && $y <= $to}] }
                top    { set ok [expr {[$box yMax] == [$die yMax] && $x >= $from && $x <= $to}] }
                bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $from && $x <= $to}] }
            }
            if {!$ok} { lappend misplaced [get_full_name $port] }
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "pins on $region [lrange $misplaced 0 4]"
}

# routing layers: no signal pin or route above the top layer
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
verdict [expr {$high_pins == 0}] "signal pins at or below $top_signal_layer"
verdict [expr {[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] ne "NULL"
    && [lindex [split $signal_layers -] end] eq $top_signal_layer}] "flow routes signals on $signal_layers"

# scan chains: eight, balanced within one flop, from scan_in to scan_out, never ending on a synchronizer
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while {1} {
        # repair may have put buffers between a flop and the next scan input
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    set next $inst
                    set net $current
                    break
                }
                if {[regexp {^(BUF|INV|HB)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} { set net [lindex [concat [list $net]] 0] }
        if {$next eq ""} break
        if {[string match SDF* [[$next getMaster] getName]]} {
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        } else {
            set net [[$next findITerm Q] getNet]
        }
    }
    set reaches_port 0
    set nets [list [[$last findITerm QN] getNet]]
    for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set reaches_port 1 }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    verdict [expr {$length > 0 && $reaches_port}] "chain $chain: $length flops from scan_in to scan_out"
    verdict [expr {$last eq "" || ![scan_excluded_name [string map {\\/ /} [$last getName]]]}] "chain $chain does not end on a synchronizer"
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chains balanced ($shortest to $longest flops)"

set unscanned 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF(H|L)QN} [[$inst getMaster] getName]] &&
        ![scan_excluded_name [string map {\\/ /} [$inst getName]]]} {
        incr unscanned
    }
}
verdict [expr {$unscanned == 0}] "$unscanned plain flops left outside the chains"

if {$failures} {
    puts "FAIL check_floorplan: $failures"
    exit 1
}
puts "PASS check_floorplan"
