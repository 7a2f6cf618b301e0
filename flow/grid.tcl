# ============================================================================
# grid.tcl    Power grid: rails, straps, memory and partition hookups
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage 2_1_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M2 doubles the M1 rails so that the M2-M5 via stacks land on both
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps run north to south over the whole die, partitions included.
# The V6 cuts of the default via array stand 34 nm apart against the 45 nm
# rule, so the cut pitch is set by hand here and at the partitions.
if {$grid_top_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The core straps cross the memories on M5 and meet their M4 supply pins
if {$macro_masters ne {}} {
  define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

if {$block_masters ne {}} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_grid
