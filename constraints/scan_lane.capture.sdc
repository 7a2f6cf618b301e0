# ============================================================================
# scan_lane.capture.sdc    Scan capture mode constraints of the lane partition
# ============================================================================

set sdc_mode capture

# Capture takes functional data through the scan muxes.
set_case_analysis 0 [get_ports scan_en]
# Test mode, as the top holds it.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] scan_lane.sdc]
