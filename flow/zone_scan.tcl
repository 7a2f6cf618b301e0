# ============================================================================
# zone_scan.tcl    Top level sizes and stage settings
# ============================================================================

set design          zone_scan
set cell_vts        {RVT LVT}
set macro_masters   {fakeregfile_64x64}
set block_masters   {scan_lane bitmap_merge}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partitions' sizes come from their own settings, read apart
proc partition_size {name} {
  set reader [interp create]
  $reader eval [list source [file join [file dirname [info script]] $name.tcl]]
  set size [$reader eval {list $die_width $die_height}]
  interp delete $reader
  return $size
}
lassign [partition_size scan_lane]    lane_width  lane_height
lassign [partition_size bitmap_merge] merge_width merge_height

# West to east: own region, four lanes and the merge with vertical channels
# between them, and the east channel of the bitmap output stage. North and
# south channels run the whole length.
set own_width       54.0
set channel_width   8.0
set edge_channel    12.0
set core_margin     1.08

set lane_x0         [expr {$own_width + $channel_width}]
set lane_pitch      [expr {$lane_width + $channel_width}]
set merge_x         [expr {$lane_x0 + 4 * $lane_pitch}]
set die_width       [expr {$merge_x + $merge_width + $edge_channel}]
set die_height      [expr {$lane_height + 2 * $edge_channel}]

set block_places {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend block_places u_lane$lane [expr {$lane_x0 + $lane * $lane_pitch}] $edge_channel
}
lappend block_places u_merge $merge_x $edge_channel

# Header FIFO memories in the north-west corner under the header pins,
# facing each other across a logic column
set macro_rows {
  fakeregfile_64x64 {
    {north_west   MY}
    {21.44 north  R0}
  }
}

# Strip in um beside each memory's pin edge kept free of logic; none here
set pin_edge_strip 0
set macro_halo      1.0

# Page pins sit over the gap between u_lane1 and u_lane2, which halves the
# spine. No pin enters the east fifth of the south edge, which is kept for
# the later move of the bitmap bus.
set page_centre     [expr {$lane_x0 + 2 * $lane_pitch - $channel_width / 2}]

# The page pins spread 40 um either side of the gap. Within 16 um, the
# page nets and their hold buffers overfilled the north channel's
# horizontal tracks at the ends of the pin row (31 edges, 113% of what
# detailed routing can fill).
set page_reach      40.0
set bitmap_centre   [expr {$die_height / 2}]
set south_free_from [expr {0.8 * $die_width}]

set pin_regions [list \
  top     {hdr_* fetch_*}                               {2 38} \
  top     {page_*}                                      [list [expr {$page_centre - $page_reach}] [expr {$page_centre + $page_reach}]] \
  right   {bmp_*}                                       [list [expr {$bitmap_centre - 10}] [expr {$bitmap_centre + 10}]] \
  left    {ahb_* hresetn hclk rst_n scan_en test_mode}  * \
  bottom  {scan_in* scan_out*}                          [list 2 [expr {$south_free_from - 8}]] \
]

# The core clock enters at the middle of the west edge
set fixed_pins      [list clk 0 [expr {$die_height / 2}]]

# The top's own four chains are stitched by location: three in the own
# region, whose scan ports sit under it, and one along the channels from
# the middle of the die to the bitmap output stage at the east edge. That
# chain's input sits midway along the south edge, where its first register
# lies, and its output at the east end of the scan ports' range. In the
# first whole sign-off run of the top the pin placer had put all eight at
# x 2 and 360 um, and the channel chain's output wire, from x 715 um,
# missed its func budget by 111.6 ps.
set own_scan_pins [list \
  {scan_in[0]}  8.0  {scan_in[1]}  16.0  {scan_in[2]}  24.0 \
  {scan_out[0]} 32.0 {scan_out[1]} 40.0  {scan_out[2]} 48.0 \
  {scan_in[3]}  [expr {$lane_x0 + 2 * $lane_pitch - $channel_width / 2}] \
  {scan_out[3]} [expr {$south_free_from - 20}] \
]
foreach {name x} $own_scan_pins {
  lappend fixed_pins $name $x 0
}
set pin_keepouts    [list bottom [list $south_free_from $die_width]]
set pin_layers      {M4 M5}

# The ports keep the places of release 1.4 (the rules above placed them
# there), so that chip integration sees the same pins in later releases
source $flow_dir/zone_scan.pins.tcl

set tap_distance    25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M7 straps cross the whole die and meet the partitions' M6 supply pins
set grid_top_layer  M7
set grid_pin_layer  M7
set m5_pitch        5.4
set m5_offset       0.300
set m6_pitch        5.4
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      0.256
# Straps every 5.4 um, offset so that the middle of every partition and
# header FIFO memory lies within 2.4 um of a VDD and a VSS strap. Sign-off's
# IR analysis draws a block's whole current at its middle: with the merge
# 4.9 um from the nearest strap the top read 2.33% of drop (build C9), and
# with the header FIFO memories 3.7 um from one 1.76% (build C10), against
# a limit of 1.5%.
set m7_pitch        5.4
set m7_offset       2.95

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A synchronizer's first stage (stage_first of the synchronizer wrapper)
# never ends a chain
set scan_chains     4
set scan_band       8.0
set scan_end_avoid  {*stage_first*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.60

# Far copies go to the loads that they were made for
set pulled_registers {*_far_*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The top's logic lies in long narrow channels, so reaching every placed
# cell within 30 um takes about 55 groups: each has one cell of every kind
# of the mix, which gives about 1.5% of the routed top's placed cells
set spare_mix {
  inv   INVx1_ASAP7_75t_R    1
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  1
  nor2  NOR2x1_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R   1
  mux2  AO22x1_ASAP7_75t_R   1
  dff   SDFHx1_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R  1
}
