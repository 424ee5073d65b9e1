set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# instance, x from the core's west edge, y from its south edge (or "top"), orientation.
# MY turns a macro's pin edge from west to east; the tables are never rotated.
set macro_places {
    u_delay_lo  8.0    2.0  MY
    u_delay_hi  8.0   34.0  MY
    u_seq_a     0.0    top  MY
    u_seq_b     29.0   top  R0
    u_coef_lo0  59.0   top  MY
    u_coef_lo1  97.72  top  R0
    u_coef_hi0  125.5  top  MY
    u_coef_hi1  164.22 top  R0
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach {name x y orientation} $macro_places {
    set found [lmap inst $macros { expr {[string match "*/$name/*" [string map {\\/ /} [$inst getName]]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    if {$y eq "top"} {
        # a little below the edge, since place_macro moves the pins onto the nearest track
        set y [expr {$core_top - $core_y - [ord::dbu_to_microns [$master getHeight]] - 0.1}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# every macro must have a place in the plan
foreach inst $macros {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# halos keep cells off the pin edges
foreach inst $macros {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
