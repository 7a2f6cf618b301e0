# ============================================================================
# zone_scan.capture.sdc    Scan capture mode constraints of the top
# ============================================================================

set sdc_mode capture

# Capture takes functional data through the scan muxes.
set_case_analysis 0 [get_ports scan_en]
# Test mode lets rst_n bypass its synchronizer.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] zone_scan.sdc]
