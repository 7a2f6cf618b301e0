# ============================================================================
# zone_scan_eco.func.sdc    Functional mode of the late change revision
# ============================================================================

# The base mode, then the late budgets of the page data inputs and the
# bitmap outputs. Clocks, case analysis and every other budget stay the
# base's.
source [file join [file dirname [info script]] zone_scan.func.sdc]
source [file join [file dirname [info script]] zone_scan.late.sdc]
