source flow/setup.tcl
source flow/checks.tcl

set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/route.odb
set ::clock_tree_built 1

# abstract, netlist, constraints and pin order, from a session with both corners and the project's constraints
if {![info exists ::env(FLOW_CORNERS)]} {
    read_all_modes $modes
    write_abstract_lef -bloat_occupied_layers $views_dir/cymbal_rcb.lef
    write_verilog $views_dir/cymbal_rcb.v
    # comments are dropped, because the writer's stamp names the tool and the library files, and so is the
    # -library of set_driving_cell: it names the slow corner's library, which stops the read at the fast corner
    foreach mode $modes {
        set path $views_dir/cymbal_rcb_$mode.sdc
        write_mode_constraints $mode $path
        set file [open $path]
        set lines [split [read -nonewline $file] \n]
        close $file
        set file [open $path w]
        foreach line $lines {
            if {[string match #* $line]} continue
            puts $file [regsub {^(set_driving_cell) -library \S+} $line {\1}]
        }
        close $file
    }
    source flow/pin_order.tcl
    write_pin_order $views_dir/cymbal_rcb_pins.txt
    exit
}

# timing models take the port drivers from the chip, so the copy of the constraints that they are
# written from drops set_driving_cell: the driver's delay would otherwise count into every arc
set corner [lindex $corners 0]
set constraints_dir $views_dir/constraints_$corner
file mkdir $constraints_dir
foreach path [glob constraints/*.sdc] {
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set copy [open $constraints_dir/[file tail $path] w]
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        puts $copy [regsub {^(\s*source\s+)constraints/} $line "\\1$constraints_dir/"]
    }
    close $copy
}
read_all_modes $modes

# parasitics of the routed block
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/cymbal_rcb_$corner.spef

# one Liberty model for each mode at this corner; the main mode's is also the corner's plain view
foreach mode $modes {
    set_mode $mode
    set scene [expr {$mode eq [lindex $modes 0] ? $corner : "${mode}_$corner"}]
    write_timing_model -scene $scene -library_name cymbal_rcb_${mode}_$corner -cell_name cymbal_rcb \
        $views_dir/cymbal_rcb_${mode}_$corner.lib
}
file copy -force $views_dir/cymbal_rcb_[lindex $modes 0]_$corner.lib $views_dir/cymbal_rcb_$corner.lib
