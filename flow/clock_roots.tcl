# the two clock roots stand beside the clock pins from the floorplan on, where the tree stage puts them. Left free, a
# root is pulled towards its registers, the placement repair buffers the wire from the pins to it, and those buffers
# stay behind when the tree stage moves the root back: one such layout reached the core root from scan_clk in 390 ps
# instead of 75, and capture hold then took 4,900 buffers. The roots are fixed after the taps, beside which they must
# fit, and freed again after placement, because the tree stage moves them.
proc fix_clock_roots {} {
    set block [ord::get_db_block]
    set pin_x {}
    foreach name $::clock_pin_names {
        set box [[$block findBTerm $name] getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.08]}]

    # the row segment under that point, and the cells already in it
    set row {}
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq {}} {
        error "no row at the clock roots' place"
    }
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }

    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
    foreach root $::clock_roots {
        set inst [sta::sta_to_db_inst [get_cells [file dirname $root]]]
        set width [expr {([[$inst getMaster] getWidth] + $site - 1) / $site * $site}]
        while {[lsearch -exact [lmap span $taken { expr {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} }] 1] >= 0} {
            incr x $site
        }
        if {$x + $width > [$row_box xMax]} {
            error "no room for [$inst getName] in its row"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $width}]]
        puts "clock root [$inst getName] fixed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        incr x $width
    }
}

proc free_clock_roots {} {
    foreach root $::clock_roots {
        [sta::sta_to_db_inst [get_cells [file dirname $root]]] setPlacementStatus PLACED
    }
}
