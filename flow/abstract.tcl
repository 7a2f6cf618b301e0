# ============================================================================
# abstract.tcl    Partition LEF and one timing view per corner
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(VIEW_STAGE)

# A routed stage is timed on its extracted wires and its built clock tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

set views_dir $results_dir/abstract
file mkdir $views_dir

# The views are timed without the constraints' input drivers: the driver of
# the clock port would be counted into every arc of the view. The command
# is stood down while the constraints are read, so the file stays as it is.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell

if {$routed} {
  set_propagated_clock [all_clocks]
  write_def $views_dir/${design}_$corner.def
  extract_def $views_dir/${design}_$corner.def $views_dir/${design}_$corner.spef
  read_spef $views_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# One corner is loaded in each session, so the view holds that corner's
# clock to output and nothing of the others
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
