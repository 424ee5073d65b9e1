# gate and net numbers of the new synthesis get this prefix, so that none pairs by name with a cell or net of the
# database that carries the same number from the old synthesis
set eco_prefix eco_n

# the database escapes the separators of flat names; the netlist escapes the whole name
proc eco_plain {name} {
    string map {\\ {}} $name
}

proc eco_escaped {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { return $name }
    return "\\$name "
}

# a port bit as the netlist names it, a bus select
proc eco_port_ref {name} {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$} $name -> bus bit]} { return "$bus\[$bit\]" }
    return [eco_escaped $name]
}

# cell families: a scan flop stands for the plain flop of its edge; size and flavour are left out
proc eco_family {master} {
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> family]} {
        return $master
    }
    return [string map {SDFH DFFHQN SDFL DFFLQN} $family]
}

proc eco_sequential {master} {
    regexp {^(DFF|SDF|DLL|DHL|ICG|fake)} $master
}

# the netlist as text: one flat module of instances with named pins, as the synthesis writes it

proc eco_read_netlist {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set head {}
    set order {}
    set current ""
    foreach line $lines {
        if {$current ne ""} {
            if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
                set net [string trim $net]
                # the synthesis numbers its nets anew in each run: a number of the old run means another signal
                set net [regsub -all {\m_[0-9]+_\M} $net "$::eco_prefix&"]
                dict set ::eco_pins $current $pin $net
                continue
            }
            if {[regexp {^\s*\);\s*$} $line]} {
                set current ""
                continue
            }
            error "eco: netlist line not understood inside [dict get $::eco_cells $current name]: $line"
        }
        if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s+\(\s*$} $line -> master name]} {
            if {$master in {module input output wire inout assign}} {
                lappend head $line
                continue
            }
            set key [expr {[string index $name 0] eq "\\" ? [string range $name 1 end] : $name}]
            # gates too: the netlist update pairs cells by name, and the same number names another gate in each run
            if {[regexp {^_[0-9]+_$} $key]} {
                set key $::eco_prefix$key
                set name $key
            }
            if {[dict exists $::eco_cells $key]} {
                error "eco: instance $key twice in $path"
            }
            dict set ::eco_cells $key [dict create master $master name $name]
            dict set ::eco_pins $key {}
            lappend order $key
            set current $key
            continue
        }
        if {[llength $order]} {
            if {[regexp {^\s*endmodule} $line]} break
            if {[string trim $line] eq ""} continue
            error "eco: netlist line not understood after the instances: $line"
        }
        lappend head [regsub -all {\m_([0-9]+)_\M} $line "$::eco_prefix&"]
    }
    set ::eco_head $head
    set ::eco_order $order
}

proc eco_write_netlist {path} {
    set file [open $path w]
    foreach line $::eco_head {
        puts $file $line
    }
    foreach wire $::eco_new_wires {
        puts $file "  wire [eco_escaped $wire];"
    }
    foreach key $::eco_order {
        set cell [dict get $::eco_cells $key]
        puts $file "  [dict get $cell master] [dict get $cell name] ("
        set pins [dict get $::eco_pins $key]
        set count [dict size $pins]
        set index 0
        dict for {pin net} $pins {
            incr index
            puts $file "    .$pin\($net\)[expr {$index < $count ? "," : ""}]"
        }
        puts $file "  );"
    }
    puts $file "endmodule"
    close $file
}

proc eco_new_wire {name} {
    lappend ::eco_new_wires $name
    return [eco_escaped $name]
}

proc eco_add_cell {key master pins} {
    dict set ::eco_cells $key [dict create master $master name [eco_escaped $key]]
    dict set ::eco_pins $key $pins
    lappend ::eco_order $key
}

# the chains of the database

# the cell that drives an input pin through buffers and inverters: {kind name parity}; kind is flop, latch or
# port, else gate or none, which no chain may have
proc eco_scan_source {iterm} {
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list none "" $parity] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $parity] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none "" $parity] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return [list flop [$inst getName] $parity]
        }
        if {[string match DLL* $master] || [string match DHL* $master]} {
            return [list latch [$inst getName] $parity]
        }
        if {[regexp {^(BUF|HB[0-9]|INV)} $master kind]} {
            if {$kind eq "INV"} { set parity [expr {1 - $parity}] }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list gate [$inst getName] $parity]
    }
    return [list deep "" $parity]
}

# every link of every chain, keyed {cell pin} or {port}: scan flop SI pins, lockup latch D pins and the scan_out
# ports, each with its source
proc eco_scan_links {} {
    set block [ord::get_db_block]
    set links {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            dict set links [list [$inst getName] SI] [eco_scan_source [$inst findITerm SI]]
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            dict set links [list [$inst getName] D] [eco_scan_source [$inst findITerm D]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            dict set links [list [$bterm getName]] [list none "" 0]
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB[0-9]|INV)} $master kind]} {
            lassign [eco_scan_source [$inst findITerm A]] source name parity
            if {$kind eq "INV"} { set parity [expr {1 - $parity}] }
            dict set links [list [$bterm getName]] [list $source $name $parity]
        } else {
            dict set links [list [$bterm getName]] [list gate [$inst getName] 0]
        }
    }
    return $links
}

# the new netlist with the database's scan structure

# the netlist's net on a cell's output, named anew where the synthesis left the pin open
proc eco_output_net {key pin} {
    if {[dict exists $::eco_pins $key $pin] && [dict get $::eco_pins $key $pin] ne ""} {
        return [dict get $::eco_pins $key $pin]
    }
    set net [eco_new_wire eco_scan_net_[incr ::eco_wire_count]]
    dict set ::eco_pins $key $pin $net
    return $net
}

# the netlist's signal for a chain source of the database; a scan flop that the netlist lost or changed is passed
# over to the source of its own scan input. An odd count of inverters gets an inverter of its own.
proc eco_chain_signal {source links} {
    lassign $source kind name parity
    set passed {}
    while {1} {
        set key [eco_plain $name]
        if {$kind eq "port"} {
            set net [eco_port_ref $name]
            break
        }
        if {$kind eq "flop" && [dict exists $::eco_scan_kept $key]} {
            set net [eco_output_net $key QN]
            break
        }
        if {$kind eq "latch" && [dict exists $::eco_cells $key]} {
            set net [eco_output_net $key Q]
            break
        }
        if {$kind eq "flop" && [dict exists $links [list $name SI]]} {
            lappend passed $key
            lassign [dict get $links [list $name SI]] kind name more
            set parity [expr {($parity + $more) % 2}]
            continue
        }
        error "eco: chain source $kind $name has no counterpart in the new netlist"
    }
    if {$parity} {
        set inverter eco_scan_inv_[incr ::eco_wire_count]
        set out [eco_new_wire ${inverter}_y]
        eco_add_cell $inverter INVx1_ASAP7_75t_R [dict create A $net Y $out]
        set net $out
    }
    return [list $net $passed]
}

# the synthesis names a register by its RTL name and the kind of its reset and enable, which a change of its
# logic can change: the database's register then takes the new name, where exactly one of each is left unpaired
# under the RTL name and both are of one family, so that it keeps its cell, place and chain
proc eco_register_base {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {}
}

# returns {old new} database names of each register that the new synthesis named anew
proc eco_pair_renamed_registers {} {
    set db_left {}
    dict for {key inst} $::eco_db_insts {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master] || [dict exists $::eco_cells $key]} continue
        dict lappend db_left [eco_register_base $key] $key
    }
    set new_left {}
    foreach key $::eco_order {
        if {![regexp {^(DFF|SDF)} [dict get $::eco_cells $key master]] || [dict exists $::eco_db_insts $key]} continue
        dict lappend new_left [eco_register_base $key] $key
    }
    set renamed {}
    dict for {base keys} $new_left {
        if {[llength $keys] != 1 || ![dict exists $db_left $base] || [llength [dict get $db_left $base]] != 1} continue
        set key [lindex $keys 0]
        set db_key [lindex [dict get $db_left $base] 0]
        set inst [dict get $::eco_db_insts $db_key]
        if {[eco_family [[$inst getMaster] getName]] ne [eco_family [dict get $::eco_cells $key master]]} continue
        # the netlist takes the database's name for the netlist update, which pairs by name; the database's
        # register takes the new name afterwards (eco_rename_registers). The database's escapes are kept: only
        # the suffix after the RTL name changes
        set cell [dict get $::eco_cells $key]
        dict set cell name [eco_escaped $db_key]
        dict set ::eco_cells $db_key $cell
        dict unset ::eco_cells $key
        dict set ::eco_pins $db_key [dict get $::eco_pins $key]
        dict unset ::eco_pins $key
        set ::eco_order [lreplace $::eco_order [set index [lsearch -exact $::eco_order $key]] $index $db_key]
        set old [$inst getName]
        set new [string range $old 0 end-[string length [string range $db_key [string length $base] end]]]
        append new [string range $key [string length $base] end]
        lappend renamed [list $old $new]
    }
    return $renamed
}

# the database's registers that the new synthesis named anew take the new names
proc eco_rename_registers {renamed} {
    set block [ord::get_db_block]
    foreach entry $renamed {
        lassign $entry old new
        set inst [$block findInst $old]
        if {$inst eq "NULL"} {
            error "eco: register $old, to be renamed $new, is gone"
        }
        $inst rename $new
    }
}

# reads the new netlist and pairs the registers that the synthesis named anew; returns their {old new} names
proc eco_prepare_netlist {in} {
    set ::eco_cells {}
    set ::eco_pins {}
    set ::eco_new_wires {}
    set ::eco_wire_count 0
    set ::eco_scan_kept {}
    eco_read_netlist $in
    set ::eco_db_insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_db_insts [eco_plain [$inst getName]] $inst
    }
    eco_pair_renamed_registers
}

# writes the netlist OUT from the one that eco_prepare_netlist read and from the database; returns a dict of
# figures and lists for the stage log
proc eco_scan_netlist {out} {
    set block [ord::get_db_block]
    set db_insts $::eco_db_insts
    set links [eco_scan_links]
    foreach {link source} $links {
        if {[lindex $source 0] ni {flop latch port}} {
            error "eco: chain link [join $link /] starts at [join $source], no register, latch or port"
        }
    }

    # registers, latches, clock gates and blocks that pair by name keep the database's cell where the family
    # agrees; a scan flop keeps its chain
    set kept_cells 0
    set changed_kind {}
    set new_registers {}
    set scan_keys {}
    foreach key $::eco_order {
        set master [dict get $::eco_cells $key master]
        if {![eco_sequential $master]} continue
        if {![dict exists $db_insts $key]} {
            lappend new_registers [list $key $master]
            continue
        }
        set inst [dict get $db_insts $key]
        set db_master [[$inst getMaster] getName]
        if {[eco_family $db_master] ne [eco_family $master]} {
            lappend changed_kind [list $key $db_master $master]
            continue
        }
        if {$db_master ne $master} {
            dict set ::eco_cells $key master $db_master
            incr kept_cells
        }
        if {[string match SDF* $db_master]} {
            dict set ::eco_scan_kept $key 1
            lappend scan_keys [list $key [$inst getName]]
        }
    }

    # lockup latches first, so that the flops behind them find their output: the cell, clock leaf and output
    # net of the database, the input from the chain
    set bridged {}
    set latches {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} continue
        set name [$inst getName]
        set key [eco_plain $name]
        if {[dict exists $::eco_cells $key]} {
            error "eco: the new netlist already has a cell named $key"
        }
        # the clock: up the tree of the database to the first cell that the netlist has, and that cell's output
        set clock ""
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64 && $clock eq ""} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set other [eco_plain [[$driver getInst] getName]]
            set pin [[$driver getMTerm] getName]
            if {[dict exists $::eco_pins $other $pin]} {
                set clock [dict get $::eco_pins $other $pin]
            } elseif {[regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            } else {
                break
            }
        }
        if {$clock eq ""} {
            error "eco: the clock of $name leads to no cell of the new netlist"
        }
        set q_net [eco_new_wire [[[$inst findITerm Q] getNet] getName]]
        eco_add_cell $key [[$inst getMaster] getName] [dict create D {} CLK $clock Q $q_net]
        lappend latches $name
    }
    foreach name $latches {
        lassign [eco_chain_signal [dict get $links [list $name D]] $links] net passed
        dict set ::eco_pins [eco_plain $name] D $net
        lappend bridged {*}$passed
    }

    # scan inputs and enables
    set enable [eco_port_ref scan_en]
    foreach entry $scan_keys {
        lassign $entry key name
        lassign [eco_chain_signal [dict get $links [list $name SI]] $links] net passed
        dict set ::eco_pins $key SI $net
        dict set ::eco_pins $key SE $enable
        lappend bridged {*}$passed
    }

    # the chain ends on scan_out replace the RTL's constant: the netlist's driver of the port becomes a buffer
    # of the chain's last flop
    set port_drivers {}
    dict for {key pins} $::eco_pins {
        dict for {pin net} $pins {
            if {$pin in {Y H L} && [string match scan_out* $net]} {
                dict set port_drivers $net $key
            }
        }
    }
    set outputs 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match scan_out* $port]} continue
        lassign [eco_chain_signal [dict get $links [list $port]] $links] net passed
        lappend bridged {*}$passed
        set port_net [eco_port_ref $port]
        set driver [expr {[dict exists $port_drivers $port_net] ? [dict get $port_drivers $port_net] : ""}]
        if {$driver ne "" && [string match BUF* [dict get $::eco_cells $driver master]]} {
            dict set ::eco_pins $driver A $net
        } else {
            if {$driver ne ""} {
                foreach pin {Y H L} { dict unset ::eco_pins $driver $pin }
            }
            eco_add_cell scan_out_buffer_eco_[incr ::eco_wire_count] BUFx2_ASAP7_75t_R \
                [dict create A $net Y $port_net]
        }
        incr outputs
    }

    eco_write_netlist $out
    return [dict create links [dict size $links] scan_flops [llength $scan_keys] \
        latches $latches scan_outputs $outputs kept_cells $kept_cells changed_kind $changed_kind \
        new_registers $new_registers bridged [lsort -unique $bridged] start_links $links]
}

# chains after the update against those before: each link must name the same source, or the source behind
# scan flops that the patch removed or changed; returns the broken links and the count of bridged ones
proc eco_check_links {before passed} {
    set after [eco_scan_links]
    set broken {}
    set bridged 0
    set skipped {}
    foreach key $passed { dict set skipped $key 1 }
    dict for {link source} $before {
        if {![dict exists $after $link]} {
            if {[dict exists $skipped [eco_plain [lindex $link 0]]]} continue
            lappend broken "[join $link /]: gone"
            continue
        }
        set now [dict get $after $link]
        if {$now eq $source} continue
        lassign $source kind name parity
        while {$kind eq "flop" && [dict exists $skipped [eco_plain $name]] && [dict exists $before [list $name SI]]} {
            lassign [dict get $before [list $name SI]] kind name more
            set parity [expr {($parity + $more) % 2}]
        }
        if {[list $kind $name $parity] eq $now} {
            incr bridged
            continue
        }
        lappend broken "[join $link /]: was [join $source], is [join $now]"
    }
    return [list $broken $bridged]
}
