# ============================================================================
# scan_lane.shift.sdc    Scan shift mode constraints of the lane partition
# ============================================================================

set sdc_mode shift

# Shift moves data along the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode, as the top holds it.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] scan_lane.sdc]
