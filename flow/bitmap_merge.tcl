# ============================================================================
# bitmap_merge.tcl    Merge partition sizes and stage settings
# ============================================================================

set design          bitmap_merge
set cell_vts        {RVT LVT}
set macro_masters   {fakeregfile_128x64}
set block_masters   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die in um, sized for 50% utilization after the scan swap
set die_width       102.0
set die_height      96.0
set core_margin     1.08

# Banks {column, word bit 0} in name order. Each column's two banks face
# each other across a logic column: columns 0 and 1 on the north edge, 2
# and 3 on the south edge, the west pair flush with the west edge and the
# east pair with the east edge. The combine logic fills the middle band.
set bank_width      8.36
set bank_column     20.0
set west_pair_r0    [expr {$core_margin + $bank_width + $bank_column}]
set east_pair_my    [expr {$die_width - $core_margin - 2 * $bank_width - $bank_column}]
set macro_rows [list fakeregfile_128x64 [list \
  {north_west MY}  [list $west_pair_r0 north R0]  [list $east_pair_my north MY]  {north_east R0} \
  {south_west MY}  [list $west_pair_r0 south R0]  [list $east_pair_my south MY]  {south_east R0} \
]]

# Strip in um beside each memory's pin edge kept free of logic; none here
set pin_edge_strip 0
set macro_halo      2.0

# Links enter the west edge and bitmap beats leave the east edge, both in
# the middle band between the banks
set pin_regions {
  left    {link_*}                                  {36 60}
  top     {desc_* cfg_* slot_free}                  {44 58}
  right   {out_*}                                   {36 60}
  bottom  {core_reset scan_en test_mode}            *
}

# Clock at the middle of the south edge, and a scan pair under each quarter
set fixed_pins {
  clk           51.0  0
  scan_in[0]    14.0  0
  scan_out[0]   17.0  0
  scan_in[1]    38.0  0
  scan_out[1]   41.0  0
  scan_in[2]    60.0  0
  scan_out[2]   63.0  0
  scan_in[3]    84.0  0
  scan_out[3]   87.0  0
}
set pin_keepouts    {}
set pin_layers      {M4 M5}
set block_places    {}

set tap_distance    25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The M5 offset keeps every strap clear of the banks' pin ends, where
# pdngen finds no room for an M4-M5 via
set grid_top_layer  M6
set grid_pin_layer  M6
set m5_pitch        5.4
set m5_offset       0.560
set m6_pitch        5.4
set m6_offset       0.513

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     4
set scan_band       8.0
set scan_end_avoid  {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.60
