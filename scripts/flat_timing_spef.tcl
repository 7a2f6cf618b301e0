# ============================================================================
# flat_timing_spef.tcl    Extracted parasitics of a routed level
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results_dir/final.spef

puts "flat_timing_spef: $level final.spef written"
