# ============================================================================
# zone_scan.shift.sdc    Scan shift mode constraints of the top
# ============================================================================

set sdc_mode shift

# Shift moves data along the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode lets rst_n bypass its synchronizer.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] zone_scan.sdc]
