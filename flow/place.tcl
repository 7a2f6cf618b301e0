# ============================================================================
# place.tcl    Timing-driven placement, design repair, legalization
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage 3_1_stitch
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Starts from the stitched placement, so chains keep the order they were
# stitched in
global_placement -timing_driven -skip_initial_place -density $place_density
pull_to_loads

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer, as the sign-off's electrical
# check asks; some inputs otherwise fan out straight into logic
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Placement alone left the scheduler's zone-map test (about 20 levels from
# the header FIFO head) 200 ps short at the top, so timing is repaired here
# and not first after the clock tree
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $results_dir/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1                           > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators                   > $reports/place_electrical.txt
report_design_area                                                                     > $reports/place_area.txt
report_cell_usage                                                                      > $reports/place_cells.txt
tool_hook place_report

# Placed cells count neither taps nor macros
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
puts "place: placed cells $cells"
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts "place: total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
report_design_area

# Placement blockages
# The soft strips beside the macros' pin edges served global placement only,
# and the DEF reader of the layout viewer and of the sign-off tools refuses a
# soft placement blockage, so they go before the placed DEF is written.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

save_stage 3_2_place
