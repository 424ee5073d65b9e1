# each signal port once, with its edge, its place along the edge from the lower or left end, and its layer;
# the supply pins are straps across the block and stand in the abstract only
proc write_pin_order {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set order {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            error "port $name has [llength $boxes] pin shapes, not one"
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        set along [expr {$edge in {west east} ? $y - [$die yMin] : $x - [$die xMin]}]
        lappend order [list $edge [ord::dbu_to_microns $along] $name [[$box getTechLayer] getName]]
    }

    set out [open $path w]
    puts $out [format "%-20s %-6s %10s  %s" port edge position_um layer]
    foreach edge {west north east south} {
        foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $order $edge]] {
            lassign $entry edge along name layer
            puts $out [format "%-20s %-6s %10.3f  %s" $name $edge $along $layer]
        }
    }
    close $out
}
