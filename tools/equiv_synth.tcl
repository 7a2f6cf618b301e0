# ============================================================================
# equiv_synth.tcl    Flow synthesis rerun with stages for equivalence
# ============================================================================

# The first word is the stages folder; the rest are the words of synth.tcl.
# The stages only guide the checker and leave the netlist unchanged, and the
# make rule compares it with the flow's netlist to prove that.
set stages_dir [lindex $argv 0]
set argv       [lrange $argv 1 end]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
