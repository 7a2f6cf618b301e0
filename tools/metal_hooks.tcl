# ============================================================================
# metal_hooks.tcl    Router hooks of the lane's metal-only change
# ============================================================================

source [file join [file dirname [info script]] pnr_hooks.tcl]

# The nets of a metal-only change keep to the layers that may change
proc hook_metal_layers {} {
  set_net_routing -layers $::metal_layers [get_nets $::metal_nets]
}
