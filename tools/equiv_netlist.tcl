# ============================================================================
# equiv_netlist.tcl    Netlists of a layout database for equivalence
# ============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# Checked copy, only when asked for
if {[info exists ::env(EQUIV_NETLIST)]} {
  set block [ord::get_db_block]

  # The RTL ties the scan outputs low and the chains drive them after
  # stitching, so the checked copy drops them, as the reference does
  set removed_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed_ports
    }
  }
  if {$removed_ports == 0} {
    error "equiv_netlist: no scan_out port in [$block getName]"
  }

  # Taps and other cells without a signal pin have no timing view
  set removed_cells 0
  foreach inst [$block getInsts] {
    set signal_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }

  puts "equiv_netlist: $removed_ports scan outputs and $removed_cells cells without signal pins removed"
  write_verilog $::env(EQUIV_NETLIST)
}
