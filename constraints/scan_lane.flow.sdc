# ============================================================================
# scan_lane.flow.sdc    Layout flow constraints of the lane partition
# ============================================================================

set sdc_mode flow

# scan_en and test_mode stay free, so that the flow repairs shift and
# capture paths as well as functional ones.

source [file join [file dirname [info script]] scan_lane.sdc]
