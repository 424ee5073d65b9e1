# a coefficient table turned by 90 degrees, which the floorplan forbids
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_coef_hi1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}
