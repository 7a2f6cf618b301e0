# ============================================================================
# scan_lane.func.sdc    Functional mode constraints of the lane partition
# ============================================================================

set sdc_mode func

# Functional mode holds the scan muxes and clock gate test pins off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode, as the top holds it.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] scan_lane.sdc]
