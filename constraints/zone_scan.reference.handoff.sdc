# ============================================================================
# zone_scan.reference.sdc    Reference pins of the port budgets, hand-off
# ============================================================================
# Shipped in place of the layout flow's file of this name, which finds the
# pins with the sign-off command's helper. Sets core and fabric, the clock
# and reference pin that every port budget of each clock counts from.

# ============================================================================
# Corner
# ============================================================================

# The register nearest the mean clock arrival of the top's registers differs
# by corner, so the corner must be named before a mode file is read, for
# example with set zone_scan_corner slow.
if {![info exists ::zone_scan_corner]} {
    error "zone_scan.reference.sdc: set zone_scan_corner to slow, typical or fast before reading the constraints"
}

source [file join [file dirname [info script]] zone_scan.reference_pins.tcl]
if {![dict exists $zone_scan_reference_pins $::zone_scan_corner]} {
    error "zone_scan.reference.sdc: zone_scan_corner is $::zone_scan_corner, not one of\
        [dict keys $zone_scan_reference_pins]"
}

# ============================================================================
# Reference pins
# ============================================================================

# A pin that the netlist lacks stops the read. Left out, the budgets would
# count from the ideal clock edge instead and lose the clock tree's latency.
set reference_pins [dict get $zone_scan_reference_pins $::zone_scan_corner]
foreach clock {clk hclk} {
    set name [dict get $reference_pins $clock]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "zone_scan.reference.sdc: no pin $name in the netlist, the $clock reference at $::zone_scan_corner"
    }
    dict set reference_pins $clock $pin
}

# The block's clock trees are built. The sign-off helper propagates both
# clocks when it measures them, so they are propagated here too; with ideal
# clocks every budget would count from the clock edge, without the latency
# of its reference pin.
set_propagated_clock [get_clocks {clk hclk}]

set core   [list -clock clk  -reference_pin [dict get $reference_pins clk]]
set fabric [list -clock hclk -reference_pin [dict get $reference_pins hclk]]
