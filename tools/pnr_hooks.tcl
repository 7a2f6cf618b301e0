# ============================================================================
# pnr_hooks.tcl    Router-specific settings and reports for the stages
# ============================================================================

# Worst late path of each failing register, split into logic, wire and skew
proc hook_place_report {} {
  report_failing_paths -slack_max 0 -max_count 200 -file $::results_dir/reports/place_failing.json
}

# ----------------------------------------------------------------------------
# Options by step
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless a bound is given
proc options_cts {} {
  return [list -max_skew $::clock_skew]
}

# ----------------------------------------------------------------------------
# Routed timing and final reports
# ----------------------------------------------------------------------------

# Repair on extracted wires; each round is routed and extracted again, and a
# round that loses is taken back
proc hook_route_repair {} {
  repair_routed_timing -rounds 2 \
    -setup_margin $::setup_margin \
    -hold_margin  $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args   [list -bottom_routing_layer $::route_bottom -top_routing_layer $::route_top]
}

# Wiring faults and the failing path of each register
proc hook_final_report {} {
  puts "final: wiring faults [check_wiring]"
  report_failing_paths -slack_max 0 -max_count 200 -file $::results_dir/reports/final_failing.json
}
