# ============================================================================
# zone_scan.late.sdc    Late change port budgets of the top
# ============================================================================
# Read after zone_scan.func.sdc. Times are in ps.

# The late change lengthens the buffer manager's routes and moves the bitmap
# bus to the south edge, so the page data inputs get 550 ps outside the
# block instead of 450, and the bitmap outputs 500 ps instead of 400. Only
# the late (-max) delays change; hold keeps the base budgets.
source [file join [file dirname [info script]] zone_scan.reference.sdc]

set late_page_budget   550
set late_bitmap_budget 500

# ============================================================================
# Page data inputs
# ============================================================================

set_input_delay {*}$core -max $late_page_budget \
    [get_ports {page_tvalid page_tdata[*] page_tid[*] page_tlast}]

# ============================================================================
# Bitmap outputs
# ============================================================================

set_output_delay {*}$core -max $late_bitmap_budget \
    [get_ports {bmp_tvalid bmp_tdata[*] bmp_tuser[*] bmp_tlast}]
