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

# The header FIFO's two memories hung their clock pins on the leaves of the
# header input registers, whose clock pins then reached 72.1 ps of slew at
# TT (limit 60 ps, 47 pins) in the first whole sign-off run of the top, so
# each memory gets a clock buffer of its own, as in the merge
set memory_clock_buffer BUFx4f_ASAP7_75t_R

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

# Clock gates whose registers get pads beyond their branch's balance, and
# how many. The 48 fetch word registers (fetch_tdata's port registers) sit
# behind the fetch clock gate in the north-west corner, on a short tree
# below a long wire from the south channel. In the first whole sign-off run
# they arrived 78.2 ps ahead of the mean at SS, 56.2 at TT and 43.8 at FF
# (limit 50 ps), and 58 ps at SS in the flow's own timing of the routed
# top, though the balance at the tree had put their branch within 7 ps:
# the routed leaves of the deeper trees come out later than the placement
# estimate. Three pads of about 25 ps at SS and 11 ps at FF each bring
# them near the mean at every corner.
set gate_pads       {u_scheduler/u_fetch_gate/u_cell 3}

# Clocks of the top that get a local tree of their own
set local_clocks    {hclk}

# hclk is brought this much (midway between the corners) after the core
# clock's branches, as in release 1.1. The paths between the two clocks'
# registers are no longer held at a common edge, but the hclk chain's scan
# ports and scan_en still count from the core clock's reference, and the
# released views keep this tree.
set local_clock_offset 40.0

set clock_skew      25
set setup_margin    5
set hold_margin     10
set routed_hold_margin 5

# Repair behind the tree takes LVT buffers only. Port and crossing paths
# share no clock path with their capture, so their hold delay at FF must fit
# within their setup time at SS, and an LVT buffer's delay changes less
# between the corners: BUFx2 is 1.80 times slower at SS than at FF in LVT
# and 1.97 times in RVT (Liberty tables at 10 ps and 2.9 fF).
set tree_repair_dont_use {*/BUF*_ASAP7_75t_R}

# Hold repair behind the tree may also take the LVT delay cells HB1xp67 to
# HB4xp67, which the common list bars with the other xp cells. Each gives
# more delay than a BUFx2 in no more area, and changes as much between the
# corners (1.8 times from FF to SS). Only hold repair takes them: build X3,
# where every repair could, put an HB1xp67 in as a slew buffer on bmp_tready's
# path, which missed setup by 5.7 ps in sign-off.
set tree_repair_use {*/HB*_ASAP7_75t_L}

# Hold buffers may reach this share of the cells; a cap that is reached
# stops the stage. Port paths share no clock path with their capture, so
# the 5% derates of a clock latency of about 550 ps at the fast corner
# count in full against hold.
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
# keeps every track. Without the hold padding of the crossings between clk
# and hclk, one M6 edge over the header FIFO (x 21 um, y 105 um) came out at
# 9 tracks for 8 with tracks free, so M6 keeps every track too.
set route_bottom    M2
set route_top       M7

set layer_adjustments {
  M2     0.10
  M3     0.20
  M4     0.00
  M5     0.05
  M6     0.00
  M7     0.05
}
