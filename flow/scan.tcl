# scan by odb: no scan command serves this kit

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# the netlist's flat names keep their escaped separators
proc plain_name {inst} {
    string map {\\/ /} [$inst getName]
}

# plain flops become scan flops of the same size and edge; the swap keeps name, place and nets
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size flavour]} continue
        if {[scan_excluded_name [plain_name $inst]]} continue
        set name [$inst getName]
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
}

# the tree that clocks a flop: core or pclk, by the root cell behind its clock pin
proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return unknown }
        set cell [$driver getInst]
        set name [plain_name $cell]
        if {[string match u_clock_mux/* $name]} { return core }
        if {[string match u_pclk_mux/* $name]} { return pclk }
        set inputs [lmap iterm [$cell getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        set clock_input [lsearch -inline -regexp [lmap iterm $inputs { [$iterm getMTerm] getName }] {^(A|CLK)$}]
        if {$clock_input eq ""} { return unknown }
        set net [[$cell findITerm $clock_input] getNet]
    }
    return unknown
}

# eight chains by place, core flops first, balanced within one flop
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set flops {core {} pclk {}}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [scan_domain $inst]
        if {$domain eq "unknown"} {
            error "scan: no clock root found behind [$inst getName]"
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / [ord::microns_to_dbu 5.4]}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend flops $domain [list $row $key $inst]
    }

    # serpentine order by bands of rows keeps each link short
    set ordered {}
    foreach domain {core pclk} {
        set sorted [lsort -integer -index 1 [dict get $flops $domain]]
        set sorted [lsort -integer -index 0 $sorted]
        foreach entry $sorted { lappend ordered [list $domain [lindex $entry 2]] }
    }

    set count [llength $ordered]
    set chains $::scan_chains
    set lockup_master [[ord::get_db] findMaster $::scan_lockup_master]
    set lockups 0
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        set members [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length

        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous_domain ""
        set previous_inst ""
        foreach member $members {
            lassign $member domain inst
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                # a latch open while the launching clock is low keeps hold across the two trees
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                [$lockup findITerm D] connect $previous
                [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set previous [scan_net scan_lockup_${chain}_q]
                [$lockup findITerm Q] connect $previous
                $lockup setLocation {*}[$inst getLocation]
                $lockup setPlacementStatus PLACED
                incr lockups
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [scan_net scan_chain_[$inst getName]]
                [$inst findITerm QN] connect $previous
            }
            set previous_domain $domain
            set previous_inst $inst
        }

        # the chain output replaces the RTL's constant on the scan_out port
        set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
        set last_net [[[lindex $members end 1] findITerm QN] getNet]
        set driver [$out_net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
            [[$driver getInst] findITerm A] connect $last_net
        } else {
            if {$driver ne "NULL"} { $driver disconnect }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
            [$buffer findITerm A] connect $last_net
            [$buffer findITerm Y] connect $out_net
            $buffer setLocation {*}[[lindex $members end 1] getLocation]
            $buffer setPlacementStatus PLACED
        }
        puts "scan: chain $chain has $length flops"
    }

    # drop tie cells left without a load
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$out getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
    puts "scan: $count flops in $chains chains, $lockups lockup latches"
}
