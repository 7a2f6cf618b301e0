# ============================================================================
# zone_scan.finish.tcl    Top level settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The core clock enters at the middle of the west edge
set clock_port      clk
set clock_pin_side  west

set clock_root_buf  BUFx12f_ASAP7_75t_R
set clock_buffers   {BUFx12f_ASAP7_75t_R}

set memory_clock_terms {wclk rclk}
set memory_clock_buffer ""

# Trunk in the south channel (y 0 to 12 um), split into a binary tree of
# tree_levels levels over tree_span um either side of tree_center, so that
# its 8 leaves stand 90 um apart from x = 45 um. Each partition's tap stands
# under its clock pin, fed from the nearest leaf; the top's own registers
# hang on the leaves at own_tap_x.
set trunk_buffer    BUFx16f_ASAP7_75t_R
set trunk_x         3.0
set trunk_y         4.0
set tap_y           8.0
set trunk_pitch     50.0
set tree_center     360.0
set tree_span       360.0
set tree_levels     3
set own_tap_x       {45.0 315.0 675.0}

# Branches that come early are padded with buffers of about pad_delay ps,
# and a local clock first with copies of a trunk stage (about stage_delay
# ps each) at replica_x, in the west region; delays are taken midway
# between the corners
set pad_buffer      BUFx2_ASAP7_75t_R
set pad_delay       20.0
set stage_delay     36.0
set replica_x       30.0

# Clocks of the top that get a local tree of their own
set local_clocks    {hclk}

set clock_skew      25
set setup_margin    5
set hold_margin     10
set routed_hold_margin 5

# Hold buffers may reach this share of the cells; a cap that is reached
# stops the stage. Port and crossing paths share no clock path with their
# capture, so the 5% derates of a clock latency of about 550 ps at the fast
# corner count in full against hold, and 40% was not enough.
set hold_buffer_percent 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Over a partition only M7 is free; the channels take M2 to M7. The
# horizontal layers keep nearly all their tracks: with 0.20 on M2, 0.15 on
# M4 and 0.10 above, eight edges in the north channel where it meets the gap
# between u_lane1 and u_lane2 came out one track over (tightest area 109% of
# what detailed routing can fill), among the page spine's registers and
# their hold buffers. With the scan-port hold fixed, one M4 edge beside the
# page pins (x 325 um, y 109 um) still came out at 15 tracks for 14, so M4
# keeps every track.
set route_bottom    M2
set route_top       M7

set layer_adjustments {
  M2     0.10
  M3     0.20
  M4     0.00
  M5-M7  0.05
}
