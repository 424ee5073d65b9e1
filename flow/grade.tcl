# runs a layout script of the released flow for a speed grade of a later release, with that release's mode list.
# The grade's mode files (constraints/MODE_GRADE.sdc) set its core period and then read the project's constraints;
# the period is also set here, at the top level, where a script reads copies of the project's files.
source flow/setup.tcl
set modes $::env(GRADE_MODES)
set grade $::env(GRADE_NAME)
source constraints/grade_$grade.sdc
proc read_mode_constraints {mode} {
    read_sdc $::constraints_dir/${mode}_$::grade.sdc
    source $::platform/setRC.tcl
}
set file [open $::env(GRADE_SCRIPT)]
set script [read $file]
close $file
if {![regsub -line {^source flow/setup.tcl$} $script {} script]} {
    error "$::env(GRADE_SCRIPT) does not source flow/setup.tcl"
}
# the grade's own steps, as Tcl: GRADE_PIN_HOOK after the pin placer (a layout that replaces a released block takes
# that block's pins) and GRADE_SAVE_HOOK before the stage saves its database
foreach {hook pattern after} {GRADE_PIN_HOOK {^source flow/pins.tcl$} 1 GRADE_SAVE_HOOK {^write_db \$build_dir/\w+\.odb$} 0} {
    if {![info exists ::env($hook)]} continue
    if {![regexp -line -indices $pattern $script found]} {
        error "$::env(GRADE_SCRIPT) has no line for $hook"
    }
    set at [expr {$after ? [lindex $found 1] + 1 : [lindex $found 0]}]
    set script [string cat [string range $script 0 [expr {$at - 1}]] \n $::env($hook) \n [string range $script $at end]]
}
eval $script
