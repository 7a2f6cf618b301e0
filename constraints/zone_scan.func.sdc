# ============================================================================
# zone_scan.func.sdc    Functional mode constraints of the top
# ============================================================================

set sdc_mode func

# Functional mode holds the scan muxes and clock gate test pins off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset bypass off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] zone_scan.sdc]
