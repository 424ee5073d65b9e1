foreach {region names} $pin_regions {
    set ports {}
    foreach pattern $names {
        foreach port [get_ports $pattern] { lappend ports [get_full_name $port] }
    }
    set_io_pin_constraint -pin_names $ports -region $region
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
