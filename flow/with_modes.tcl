# runs a released layout script with the mode list of a later release, since the released settings fix the list
source flow/setup.tcl
set modes $::env(RELEASE_MODES)
set file [open $::env(RELEASE_SCRIPT)]
set script [read $file]
close $file
if {![regsub -line {^source flow/setup.tcl$} $script {} script]} {
    error "$::env(RELEASE_SCRIPT) does not source flow/setup.tcl"
}
eval $script
