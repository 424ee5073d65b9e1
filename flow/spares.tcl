# spare cell groups on a grid and the ties of the revision field, from flow/spares.tsv

proc read_spare_table {path} {
    set table [dict create cells {} ties {}]
    set file [open $path]
    foreach line [split [read $file] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
        switch -- [lindex $fields 0] {
            pitch { dict set table pitch [lrange $fields 1 2] }
            groups { dict set table groups [lindex $fields 1] }
            cell { dict lappend table cells [lrange $fields 1 3] }
            tie { dict lappend table ties [lrange $fields 1 2] }
            revision { dict set table revision [lrange $fields 1 2] }
            default { error "spares: $path: unknown line '$line'" }
        }
    }
    close $file
    foreach key {pitch groups cells ties revision} {
        if {![dict exists $table $key]} {
            error "spares: $path has no $key line"
        }
    }
    return $table
}

proc spare_plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# the two ties of each revision bit: bit, then its two instances
proc revision_ties {} {
    set block [ord::get_db_block]
    lassign [dict get $::spare_table revision] prefix bits
    set ties {}
    foreach inst [$block getInsts] {
        set name [spare_plain_name $inst]
        for {set bit 0} {$bit < $bits} {incr bit} {
            set bit_name [string map [list BIT $bit] $prefix]
            if {$name eq "$bit_name/u_tie_high" || $name eq "$bit_name/u_tie_low"} {
                dict lappend ties $bit $inst
            }
        }
    }
    for {set bit 0} {$bit < $bits} {incr bit} {
        if {![dict exists $ties $bit] || [llength [dict get $ties $bit]] != 2} {
            error "spares: revision bit $bit does not have both ties"
        }
    }
    return $ties
}

proc spare_kept {inst} {
    set name [spare_plain_name $inst]
    if {[string match spare_* $name]} { return 1 }
    set prefix [string map {BIT * [ \\[ ] \\]} [lindex [dict get $::spare_table revision] 0]]
    string match $prefix/u_tie_* $name
}

# the sweep of unloaded ties after stitching must pass over the revision ties, one of which has no load
proc keep_revision_ties_in_sweep {} {
    set body [info body stitch_scan_chains]
    set sweep "if {!\[string match TIE* \[\[\$inst getMaster\] getName\]\]} continue\n"
    set at [string first $sweep $body]
    if {$at < 0 || [string first $sweep $body [expr {$at + 1}]] >= 0} {
        error "spares: stitch_scan_chains has no single tie sweep"
    }
    set end [expr {$at + [string length $sweep]}]
    set kept "        if {\[spare_kept \$inst\]} continue\n"
    proc stitch_scan_chains {} [string cat [string range $body 0 [expr {$end - 1}]] $kept [string range $body $end end]]
    foreach {bit ties} [revision_ties] {
        foreach inst $ties { $inst setDoNotTouch 1 }
    }
}

proc tie_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    return 0
}

# the unloaded tie of each bit goes beside its twin, which placement put near the ID read logic
proc place_revision_ties {} {
    foreach {bit ties} [revision_ties] {
        lassign $ties first second
        if {[tie_loads $first] > 0} {
            set loaded $first
            set free $second
        } else {
            set loaded $second
            set free $first
        }
        if {[tie_loads $loaded] == 0 || [tie_loads $free] > 0} {
            error "spares: revision bit $bit needs one loaded and one free tie"
        }
        lassign [$loaded getLocation] x y
        $free setLocation [expr {$x + [[$loaded getMaster] getWidth]}] $y
        $free setPlacementStatus PLACED
    }
}

proc spare_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# one group at (x, y) in dbu: the TIELO and the gates on the lower row, the TIEHI and the rest above it
proc spare_group {block group x y} {
    set db [ord::get_db]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set low [spare_net $block spare_${group}_low]
    set high [spare_net $block spare_${group}_high]
    set members {}
    foreach tie [dict get $::spare_table ties] {
        lassign $tie type master
        lappend members [list $type $master 1]
    }
    lappend members {*}[dict get $::spare_table cells]

    set row_width 0
    foreach member $members {
        lassign $member type master count
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "spares: no cell $master"
        }
        incr row_width [expr {$count * [$cell getWidth]}]
    }
    set row_width [expr {$row_width / 2}]

    set cursor 0
    set row 0
    set created 0
    foreach member $members {
        lassign $member type master count
        set cell [$db findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $cell spare_${group}_${type}_$index]
            if {$inst eq "NULL"} {
                error "spares: spare_${group}_${type}_$index exists"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                } elseif {[$iterm isOutputSignal] && $type eq "TIELO"} {
                    $iterm connect $low
                } elseif {[$iterm isOutputSignal] && $type eq "TIEHI"} {
                    $iterm connect $high
                }
            }
            if {$cursor >= $row_width && $row == 0} {
                set cursor 0
                set row 1
            }
            $inst setLocation [expr {$x + $cursor}] [expr {$y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr cursor [$cell getWidth]

            # the tree builder stops on a flop under dont_touch, so the spare flop stays free
            if {![string match SDF* $master]} {
                $inst setDoNotTouch 1
            }
            incr created
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $created
}

proc spare_box_clear {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
            return 0
        }
    }
    return 1
}

# groups on the grid over the rows, clear of every macro and its halo. A grid point that falls on a macro moves
# sideways by up to 0.6 of the pitch, so that the channels between macros and the strips along the core's edge
# keep a group near them
proc insert_spares {} {
    set block [ord::get_db_block]
    lassign [dict get $::spare_table pitch] pitch_x pitch_y
    set pitch_x [ord::microns_to_dbu $pitch_x]
    set pitch_y [ord::microns_to_dbu $pitch_y]
    set halo [ord::microns_to_dbu $::macro_halo]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set group_width [ord::microns_to_dbu 4.0]
    set group_gap [ord::microns_to_dbu 1.0]
    set shift_limit [expr {int(0.6 * $pitch_x / $site_width)}]

    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    set group 0
    set cells 0
    set moved 0
    set groups_placed {}
    for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y + 2 * $row_height <= [$core yMax]} {incr y $pitch_y} {
        set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
            set grid_x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
            set placed 0
            for {set step 0} {$step <= 2 * $shift_limit && !$placed} {incr step} {
                set shift [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site_width}]
                set site_x [expr {$grid_x + $shift}]
                if {$site_x < [$core xMin] || $site_x + $group_width > [$core xMax]} continue
                set box [list $site_x $row_y [expr {$site_x + $group_width}] [expr {$row_y + 2 * $row_height}]]
                set spaced [list [expr {$site_x - $group_gap}] $row_y [expr {$site_x + $group_width + $group_gap}] \
                    [expr {$row_y + 2 * $row_height}]]
                if {![spare_box_clear $box $blocked] || ![spare_box_clear $spaced $groups_placed]} continue
                incr cells [spare_group $block $group $site_x $row_y]
                lappend groups_placed $box
                incr group
                incr moved [expr {$shift != 0}]
                set placed 1
            }
        }
    }
    puts "spares: $group groups, $moved moved off the grid, $cells cells"
    set expected [dict get $::spare_table groups]
    if {$group != $expected} {
        error "spares: the grid gives $group groups, the table $expected"
    }
}
