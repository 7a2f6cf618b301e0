# ============================================================================
# pnr_hooks.tcl    Router-specific settings and reports for the stages
# ============================================================================

# Worst late path of each failing register, split into logic, wire and skew
proc hook_place_report {} {
  report_failing_paths -slack_max 0 -max_count 200 -file $::results_dir/reports/place_failing.json
}
