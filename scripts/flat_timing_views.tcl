# ============================================================================
# flat_timing_views.tcl    Netlist and estimated parasitics of a placed level
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set stage   $::env(VIEW_STAGE)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

load_stage $stage

# Placement estimates stand in for extraction until the level is routed
estimate_parasitics -placement -spef_file $out_dir/$level.spef
write_verilog $out_dir/$level.v

puts "flat_timing_views: $level $stage written to $out_dir"
