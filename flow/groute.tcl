# ============================================================================
# groute.tcl    Global route and timing repair on the routes
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/finish.tcl

load_stage 4_1_cts
read_built_constraints

set reports [reports_dir]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# ----------------------------------------------------------------------------
# Route with overflow check
# ----------------------------------------------------------------------------

# The router accepts a few edges over their adjusted capacity where free
# tracks remain; the congestion report lists them. Any such edge stops the
# stage before detailed routing, with the database kept for a look.
proc route_globally {args} {
  set report $::reports/5_1_grt_congestion.rpt
  file delete $report
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose {*}$args
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  puts "groute: overflow on $overflow gcell edges"
  if {$overflow > 0} {
    save_stage 5_1_grt_overflow
    error "groute: $overflow gcell edges over capacity, see $report"
  }
}

route_globally
estimate_parasitics -global_routing
stage_figures 5_1_grt_routed

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
route_globally -end_incremental
check_placement

estimate_parasitics -global_routing
write_timing_reports 5_1_grt
stage_figures 5_1_grt

save_stage 5_1_grt
