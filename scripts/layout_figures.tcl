source flow/setup.tcl
set layout $::env(CHECK_LAYOUT)
set checks $::env(LAYOUT_CHECKS)
lassign $::env(UTILIZATION_RANGE) utilization_min utilization_max
set slvt_limit $::env(SLVT_LIMIT)
set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

if {![file exists $layout]} {
    error "no layout at $layout"
}
switch [file extension $layout] {
    .odb { read_db $layout }
    .def { read_def $layout }
    default { error "$layout is neither a database nor a DEF" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$layout holds no block"
}

proc microns2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# fill and decap add no logic; taps are placed cells but no part of the flavour mix
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
set logic_area 0.0
set fill 0
set taps 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns2 $master]}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        incr fill
        continue
    }
    set cell_area [expr {$cell_area + [microns2 $master]}]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        error "cell [$inst getName] has master $name of no known flavour"
    }
    dict incr flavours $flavour
    incr cells
    set logic_area [expr {$logic_area + [microns2 $master]}]
    if {$flavour eq "SL"} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + [microns2 $master]}]
    }
}
if {!$cells} {
    error "$layout holds no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

say "\nlayout $layout"
say [format "%-34s %12s" item value]
say [format "%-34s %12.1f" "core area (um2)" $core_area]
say [format "%-34s %12.1f" "standard cells with taps (um2)" $cell_area]
say [format "%-34s %12.1f" "macros (um2)" $macro_area]
say [format "%-34s %12d" "fill and decap, left out" $fill]
say [format "%-34s %12d" "taps, left out of the mix" $taps]
foreach flavour {R L SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    say [format "%-34s %12d %6.1f%%" "cells $flavour" $count [expr {100.0 * $count / $cells}]]
}
say [format "%-34s %12.1f%%" "SLVT share of cell area" [expr {100.0 * $slvt_area / $logic_area}]]
say ""
say [format "FIGURE utilization_pct %.2f" $utilization]
say [format "FIGURE slvt_cells_pct %.2f" $slvt_share]

set failures 0
if {"utilization" in $checks} {
    if {$utilization < $utilization_min || $utilization > $utilization_max} {
        say [format "FAIL  utilization %.2f%% outside %.1f to %.1f%%" $utilization $utilization_min $utilization_max]
        incr failures
    } else {
        say [format "PASS  utilization %.2f%% within %.1f to %.1f%%" $utilization $utilization_min $utilization_max]
    }
}
if {"slvt" in $checks} {
    if {$slvt_share > $slvt_limit} {
        say [format "FAIL  SLVT share %.2f%% of %d cells over %s%%" $slvt_share $cells $slvt_limit]
        incr failures
    } else {
        say [format "PASS  SLVT share %.2f%% of %d cells within %s%%" $slvt_share $cells $slvt_limit]
    }
}
if {$failures} {
    exit 1
}
