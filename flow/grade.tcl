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
eval $script
