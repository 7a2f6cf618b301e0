# ============================================================================
# cts.tcl    Clock tree, then setup and hold repair
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/finish.tcl

load_stage 3_3_spares
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------

# A partition takes its clock at the middle of the south edge, where the
# top's trunk has its tap
proc check_clock_pin {} {
  global block dbu clock_port clock_pin_side die_width die_height
  set box [[$block findBTerm $clock_port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch -- $clock_pin_side {
    south { set want [list [expr {$die_width / 2}] 0.0] }
    west  { set want [list 0.0 [expr {$die_height / 2}]] }
  }
  lassign $want want_x want_y
  if {abs($x - $want_x) > 0.5 || abs($y - $want_y) > 0.5} {
    error "cts: $clock_port at ($x, $y), not at the $clock_pin_side middle ($want_x, $want_y)"
  }
  puts [format "cts: %s at (%.3f, %.3f), middle of the %s edge" $clock_port $x $y $clock_pin_side]
}
check_clock_pin

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder gives memories a macro tree of their own, which clocks
# them well before the registers and costs hold buffers at their inputs.
# Their clock pins leave the tree here and join the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $memory_clock_terms} {
      lappend memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_clocks] memory clock pins off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

if {$block_masters ne {}} {
  source $flow_dir/clock_trunk.tcl
} else {
  clock_tree_synthesis -root_buf $clock_root_buf -buf_list $clock_buffers {*}[tool_options cts]
}

# ----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
                [[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets below a clock net, through tree buffers only, that reach registers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        incr registers
      } elseif {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

foreach entry $memory_clocks {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set point [net_driver_point $leaf]
    if {$point eq {}} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register tree below $net_name for [[$iterm getInst] getName]"
  }
  if {$memory_clock_buffer ne ""} {
    # A buffer of its own beside each memory, fed from the leaf's parent net,
    # so the memory's clock pins add no load to a leaf of registers
    set memory [[$iterm getInst] getName]
    if {![info exists memory_buffer_net($memory)]} {
      set leaf_driver ""
      foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          set leaf_driver [$leaf_iterm getInst]
        }
      }
      set parent [[$leaf_driver findITerm A] getNet]
      set name   clock_memory_[array size memory_buffer_net]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $name]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      set memory_buffer_net($memory) $net
    }
    set best $memory_buffer_net($memory)
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

read_built_constraints
estimate_parasitics -placement
stage_figures 4_1_cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_timing_reports 4_1_cts
stage_figures 4_1_cts

save_stage 4_1_cts
