# ============================================================================
# droute.tcl    Detailed route, antennas and repair on extracted wires
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/finish.tcl

load_stage 5_1_grt
read_built_constraints

set reports [reports_dir]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -verbose              1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so the check is expected to find none
set antennas [check_antennas -report_file $reports/5_2_route_antenna.txt]
puts "droute: antenna violations $antennas"
if {$antennas > 0} {
  repair_antennas
  detailed_route \
    -output_drc           $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_routed
stage_figures 5_2_route_extracted

if {[sta::worst_slack -max -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0} {
  tool_hook route_repair
  extract_routed
}

write_timing_reports 5_2_route
stage_figures 5_2_route

save_stage 5_2_route
