# ============================================================================
# fill.tcl    Filler cells in the gaps of the rows
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage 5_2_route

# Each threshold flavour's rows take fillers of their own implant
set fillers {}
foreach vt $cell_vts {
  set tag [string index $vt 0]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

save_stage 5_3_fill
