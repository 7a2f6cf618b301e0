# ============================================================================
# zone_scan.reference.sdc    Reference pins of the top's port budgets
# ============================================================================
# Read by zone_scan.sdc and zone_scan.late.sdc. Sets core and fabric, the
# clock and reference pin that every port budget of each clock counts from.

source /opt/signoff/sdc.tcl
if {[info exists ::top_reference_pins]} {
    # Flat timing across the levels reads every partition's registers too.
    # It names the top's own register nearest their mean itself, the one
    # that this level's timing finds, so the budgets stay where they are.
    set core   [list -clock clk  -reference_pin [get_pins [dict get $::top_reference_pins clk]]]
    set fabric [list -clock hclk -reference_pin [get_pins [dict get $::top_reference_pins hclk]]]
} else {
    set core   [at_mean_arrival clk]
    set fabric [at_mean_arrival hclk]
}
