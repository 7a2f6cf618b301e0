# ============================================================================
# final.tcl    Final database, DEF, netlist and sign-off figures
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/finish.tcl

load_stage 5_3_fill
read_built_constraints

extract_routed
write_timing_reports final
stage_figures final
tool_hook final_report

# Placement blockages
# The soft blockages beside the macros served placement only, and the sign-off
# tools' DEF reader refuses a soft placement blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

save_stage final
write_verilog $results_dir/final.v
