# ============================================================================
# zone_scan_eco.shift.sdc    Scan shift mode of the late change revision
# ============================================================================

# The late budgets are the functional mode's. The tester keeps 40% of its
# 10 ns period at every port here, so the base mode holds as it is.
source [file join [file dirname [info script]] zone_scan.shift.sdc]
