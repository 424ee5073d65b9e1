# usage: gatesyn tools/synth_words.tcl OUT_DIR SDC SOURCE...
# tools/synth.tcl as it stands, with synthesize wrapped so that the same build also writes OUT_DIR/words.v: the
# design as read, in word cells, with each flip-flop under its netlist name, for a proof that pairs registers
rename synthesize synthesize_flow

proc synthesize {args} {
    synthesize_flow {*}$args -words [file join [lindex $::argv 0] words.v]
}

source [file join [file dirname [info script]] synth.tcl]
