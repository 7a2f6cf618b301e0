# ============================================================================
# zone_scan_eco.flow.sdc    ECO repair constraints of the late change
# ============================================================================

source [file join [file dirname [info script]] zone_scan.flow.sdc]
source [file join [file dirname [info script]] zone_scan.late.sdc]

# The repair holds the late budgets as tight as the base flow holds its own,
# setup_budget_margin beyond sign-off's, since its sessions carry both
# corners and the reference register can lie a few ps from the slow mean.
set_input_delay {*}$core -max [expr {$late_page_budget + $setup_budget_margin}] \
    [get_ports {page_tvalid page_tdata[*] page_tid[*] page_tlast}]
set_output_delay {*}$core -max [expr {$late_bitmap_budget + $setup_budget_margin}] \
    [get_ports {bmp_tvalid bmp_tdata[*] bmp_tuser[*] bmp_tlast}]
