# ============================================================================
# scan_lane.tcl    Lane partition sizes and stage settings
# ============================================================================

set design          scan_lane
set cell_vts        {RVT LVT}
set macro_masters   {fakeram7_64x256}
set block_masters   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die in um, sized for 50% utilization after the scan swap; the core keeps
# a margin for the edge pins
set die_width       128.0
set die_height      96.0
set core_margin     1.08

# Page buffers in the north corners with their pins turned to the unpacker
# between them. Instances are taken in name order, buffer 0 to the west.
set macro_rows {
  fakeram7_64x256 {
    {north_west MY}
    {north_east R0}
  }
}
# Strip in um beside each memory's pin edge that global placement keeps
# free, where the nets of 520 pins start
set pin_edge_strip 4.0
set macro_halo      2.0

# Page data, dispatch and configuration enter between the page buffers;
# links, buffer events, reset and test leave to the south channel
set pin_regions {
  top     {page_valid page_buffer page_data* page_last dispatch_* cfg_*}  {36 92}
  bottom  {link_* done_* stale_beat page_error}                          *
  bottom  {core_reset scan_en test_mode}                                 *
}

# Clock at the middle of the south edge, and a scan pair under each quarter
# of the lane, where its chain starts and ends
set fixed_pins {
  clk           64.0  0
  scan_in[0]    14.0  0
  scan_out[0]   17.0  0
  scan_in[1]    46.0  0
  scan_out[1]   49.0  0
  scan_in[2]    78.0  0
  scan_out[2]   81.0  0
  scan_in[3]   110.0  0
  scan_out[3]  113.0  0
}
set pin_keepouts    {}
set pin_layers      {M4 M5}
set block_places    {}

set tap_distance    25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_top_layer  M6
set grid_pin_layer  M6
set m5_pitch        5.4
set m5_offset       0.300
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
