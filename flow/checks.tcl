# flow checks that stop a stage: constraints, macros and supplies

proc check_constraints {mode} {
    sta::with_output_to_variable sdc_text { read_mode_constraints $mode }
    puts $sdc_text
    set misses [regexp -all -line -inline {^.*(not found|matches nothing|STA-0366|STA-0367|STA-0368).*$} $sdc_text]
    if {[llength $misses]} {
        error "$mode: constraints name objects that do not exist:\n[join $misses \n]"
    }
    sta::with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
    # in shift, scan_en = 1 disables the data pin checks of the scan flops, which the timer then lists
    set open {}
    foreach line [split $setup_text \n] {
        set pin [string trim $line]
        if {![string match "  *" $line] || $pin eq ""} continue
        if {$mode eq "scan_shift" && [string match */D $pin]} {
            set cell [get_cells -quiet [file dirname $pin]]
            if {$cell ne "" && [string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        }
        # an input that drives nothing (paddr[1:0]) is listed once its delay has a reference pin
        set port [get_ports -quiet $pin]
        if {$port ne "" && [get_property $port direction] eq "input"} continue
        lappend open $pin
    }
    if {[llength $open]} {
        error "$mode: [llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [ord::microns_to_dbu 0.001]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            error "macro $name is not fixed in place"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name is turned to [$inst getOrient]"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 8} {
        error "expected 8 macros, found [llength $macros]"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach net {VDD VSS} {
        sta::with_output_to_variable grid_text { check_power_grid -net $net }
        puts $grid_text
        if {[regexp {Unconnected|unconnected|PSM-00(38|39|69)} $grid_text]} {
            error "the $net grid leaves cells or pins unconnected"
        }
    }
}
