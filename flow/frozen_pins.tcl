# signal pins as a released DEF has them, after the pin placer: a layout that replaces a released block keeps its pins
# in place, layer and order. Every signal port of the block must be in that DEF with one shape.
proc read_def_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        error "$path has no distance units"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$path has no PINS section"
    }
    set pins {}
    foreach entry [regexp -all -inline {\n\s+- [^;]+;} $section] {
        if {![regexp {^\s+- (\S+) \+ NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} continue
        set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {[llength $shapes] != 6} {
            error "pin $name in $path has [expr {[llength $shapes] / 6}] shapes, not one"
        }
        if {![regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient] || $orient ne "N"} {
            error "pin $name in $path is not placed facing north"
        }
        lassign [lrange $shapes 1 end] layer x1 y1 x2 y2
        dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    list $units $pins
}

proc place_pins_from_def {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    lassign [read_def_pins $path] units pins
    set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "port $name has no pin in $path"
        }
        lassign [dict get $pins $name] layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [llength [dict keys $pins]]} {
        error "$path has [llength [dict keys $pins]] signal pins, the block $placed"
    }
    puts "pins: $placed signal pins placed as in $path"
}
