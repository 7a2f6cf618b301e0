# ============================================================================
# bitmap_merge.finish.tcl    Merge partition settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock pin sits at the middle of the south edge
set clock_port      clk
set clock_pin_side  south

set clock_root_buf  BUFx12f_ASAP7_75t_R
set clock_buffers   {BUFx12f_ASAP7_75t_R}

# Memory clock pins that leave the tree while it is built
set memory_clock_terms {wclk rclk}

# Sixteen bank clock pins made the leaves they joined slow at the clock
# pins (77 ps against 60 at TT), so each bank gets a buffer of its own
set memory_clock_buffer BUFx4f_ASAP7_75t_R

# Skew bound in ps, within sign-off's 30 ps spread of port registers
set clock_skew      25

# Margins in ps. The fast hold margin covers the routed wires and the 4 to
# 6 ps that the partition loses in flat timing at the top.
set setup_margin    5
set hold_margin     15
set routed_hold_margin 5

# Hold buffers may reach this share of the cells. The gated link entries
# and slot descriptors load straight from the input registers, and their
# hold repair takes about 3,200 buffers, more than a fifth of the cells.
set hold_buffer_percent 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom    M2
set route_top       M6

# Share of each layer's tracks held back from global routing
set layer_adjustments {
  M2     0.30
  M3     0.20
  M4     0.15
  M5-M6  0.10
}
