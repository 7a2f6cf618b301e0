# ============================================================================
# flat_timing_spef.tcl    Extracted parasitics of a routed level
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

extract_def $results_dir/final.def $results_dir/final.spef

puts "flat_timing_spef: $level final.spef written"
