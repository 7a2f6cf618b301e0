# ============================================================================
# clock_trunk.tcl    Top clock trunk in the south channel, taps, trees
# ============================================================================

# Sourced by cts.tcl at the top, in place of a plain tree

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set clock_net    [[$block findBTerm $clock_port] getNet]

proc place_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes its buffer's name with a suffix, since a Verilog reader refuses
# a net and a cell of one name in the written netlist
proc clock_net_named {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set partition_pins {}
set own_sinks      {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $block_masters} {
    lappend partition_pins $iterm
  } else {
    lappend own_sinks $iterm
  }
}
puts "clock_trunk: [llength $partition_pins] partition clock pins, [llength $own_sinks] own sinks"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk drops from the port into the channel, runs east to the middle
# of the tree's span and splits there into a binary tree along the channel,
# with tree_levels levels. Every leaf then lies at the same distance from
# the port, behind the same buffers, so the leaves stay balanced at every
# corner. Each segment has a buffer every trunk_pitch um at most.
set trunk_insts {}
set trunk_nets  {}
set trunk_index 0

# Buffers from x_from to x_to along the channel, the last one at x_to;
# returns the net of the last one
proc trunk_segment {input x_from y_from x_to y_to} {
  set length [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
  set count  [expr {max(1, int(ceil($length / $::trunk_pitch - 1e-6)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / double($count)}]
    set y [expr {$y_from + ($y_to - $y_from) * $step / double($count)}]
    set name clock_trunk_$::trunk_index
    incr ::trunk_index
    set inst [place_buffer $name $x $y]
    set output [clock_net_named $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $output
    set input $output
  }
  return $input
}

set entry [trunk_segment $clock_net 0.0 [expr {$die_height / 2}] $trunk_x [expr {$die_height / 2}]]
set entry [trunk_segment $entry $trunk_x [expr {$die_height / 2}] $trunk_x $trunk_y]
set root  [trunk_segment $entry $trunk_x $trunk_y $tree_center $trunk_y]

set nodes [list [list $tree_center $root]]
set half  $tree_span
for {set level 1} {$level <= $tree_levels} {incr level} {
  set half [expr {$half / 2}]
  set next {}
  foreach node $nodes {
    lassign $node x net
    foreach side {-1 1} {
      set child [expr {$x + $side * $half}]
      lappend next [list $child [trunk_segment $net $x $trunk_y $child $trunk_y]]
    }
  }
  set nodes $next
}
set leaves $nodes
puts "clock_trunk: [llength $leaves] leaves at x [lmap leaf $leaves {format %.1f [lindex $leaf 0]}]"

# The leaf net nearest to x
proc trunk_net_at {x} {
  set best ""
  foreach leaf $::leaves {
    set distance [expr {abs([lindex $leaf 0] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# One tap under each partition's clock pin
set tap_nets       {}
set partition_taps {}
set buffer_width [expr {double([$trunk_master getWidth]) / $dbu}]
foreach iterm $partition_pins {
  lassign [iterm_point $iterm] x y
  set name  [[$iterm getInst] getName]
  set inst  [place_buffer clock_tap_$name [expr {$x - $buffer_width / 2}] $tap_y]
  set net   [clock_net_named clock_tap_$name]
  [$inst findITerm A] connect [trunk_net_at $x]
  [$inst findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend trunk_insts $inst
  lappend tap_nets $net
  lappend partition_taps [list $iterm $net]
  puts [format "clock_trunk: tap for %-8s at x %7.2f on %s" $name $x [[trunk_net_at $x] getName]]
}

# The top's own sinks hang on the nearest own tap
set own_taps {}
set index 0
foreach x $own_tap_x {
  set inst [place_buffer clock_tap_own_$index $x $tap_y]
  set net  [clock_net_named clock_tap_own_$index]
  [$inst findITerm A] connect [trunk_net_at $x]
  [$inst findITerm Y] connect $net
  lappend trunk_insts $inst
  lappend tap_nets $net
  lappend own_taps [list $x $net]
  incr index
}

# Clock gates hang on taps of their own beside the own taps, since the
# tree builder does not balance a gated tree that it builds apart against
# the rest; their branches are balanced below with the others
set gated_nets {}
set gate_taps  [dict create]
foreach iterm $own_sinks {
  lassign [iterm_point $iterm] x y
  set best ""
  foreach tap $own_taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set target [lindex $best 1]

  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tap_x [lindex $best 0]
    if {![dict exists $gate_taps $tap_x]} {
      set name  clock_tap_gate_[llength [dict keys $gate_taps]]
      set gate  [place_buffer $name $tap_x [expr {$tap_y - 2.0}]]
      set net   [clock_net_named $name]
      [$gate findITerm A] connect [trunk_net_at $tap_x]
      [$gate findITerm Y] connect $net
      lappend trunk_insts $gate
      lappend tap_nets $net
      dict set gate_taps $tap_x $net
    }
    set target [dict get $gate_taps $tap_x]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
  $iterm disconnect
  $iterm connect $target
}

# Local trees of the top's other clocks, and of their gates
set local_nets {}
foreach name $local_clocks {
  set net [[$block findBTerm $name] getNet]
  lappend local_nets $net
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}

foreach tap $own_taps {
  puts [format "clock_trunk: own tap at x %7.2f drives %d sinks" [lindex $tap 0] \
    [expr {[llength [[lindex $tap 1] getITerms]] - 1}]]
}

# ----------------------------------------------------------------------------
# Legal places and routing rule
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Double spacing at the minimum width. A double width breaks the kit's
# wide-wire rules on M4 to M7 (M4.W.3 to M7.W.3).
create_ndr -name clock_trunk -spacing *2 -width *1
foreach net [concat $trunk_nets $tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# Listing the tap nets keeps the trunk as built; the partitions' clock pins
# count with the insertion delay of their timing views
set tree_nets [lmap net [concat $tap_nets $gated_nets $local_nets] {$net getName}]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buf -buf_list $clock_buffers \
  {*}[tool_options cts]

# The tree builder gives the net into each partition's clock pin its own
# rule. That pin is 24 nm wide on M5 at the partition's edge, where only a
# few tracks reach it, and the wider rule overfilled the edge at u_lane3
# (3 tracks of 2), so the net into the pin keeps the default rule.
foreach tap $partition_taps {
  set net [[lindex $tap 0] getNet]
  $net setNonDefaultRule NULL
}

# ----------------------------------------------------------------------------
# Balance of the branches
# ----------------------------------------------------------------------------

# Each tap's tree is balanced on its own. Delay buffers ahead of the
# earlier branches bring each one's mean register arrival to that of the
# latest branch: the own taps, each partition (its clock pin plus the
# insertion delay of its view) and hclk, whose chain's scan ports count
# from the core clock's reference.
set pad_master [[ord::get_db] findMaster $pad_buffer]

proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# A pad's delay is all cell, and the fast corner shortens it more than a
# branch with wire in it. Arrivals are taken midway between the late slow
# and the early fast one, so that neither corner keeps the whole error.
proc pin_arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pin to register delay of a partition, from its view at one corner,
# at the sharpest clock edge of its table
proc view_insertion {master corner} {
  set handle [open $::env(BUILD_DIR)/$master/abstract/${master}_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1[^;]*;\s*)?values\("([-0-9.]+)} \
        $text -> delay]} {
    error "clock_trunk: no clock tree delay in the view of $master"
  }
  return $delay
}

# Pads go between a net and the loads given, at the place given
proc pad_loads {net loads count place} {
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clock_pad_%d" [incr ::pad_count]]
    set pad  [odb::dbInst_create $::block $::pad_master $name]
    $pad setLocation {*}$place
    $pad setPlacementStatus PLACED
    set output [clock_net_named $name]
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $output
    set net $output
    lappend ::trunk_insts $pad
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc tap_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Branches: name, kind, net below the branch's own buffer
set branches {}
foreach tap $own_taps {
  if {[registers_below [lindex $tap 1]] ne {}} {
    lappend branches [list [[lindex $tap 1] getName] own [lindex $tap 1]]
  }
}
dict for {tap_x net} $gate_taps {
  lappend branches [list [$net getName] gated $net]
}
foreach tap $partition_taps {
  lassign $tap iterm net
  set inst [$iterm getInst]
  # Midway between the corners, as the arrivals: the slow view alone put
  # every partition about 55 ps later than it is, and the own branches were
  # padded to match
  set master [[$inst getMaster] getName]
  set insertion [expr {([view_insertion $master slow] + [view_insertion $master fast]) / 2}]
  lappend branches [list [$inst getName] partition $net \
    "[$inst getName]/[[$iterm getMTerm] getName]" $insertion]
}
foreach net $local_nets {
  lappend branches [list [$net getName] local $net]
}

proc branch_arrival {branch} {
  lassign $branch name kind net pin insertion
  if {$kind eq "partition"} {
    return [expr {[pin_arrival $pin] + $insertion}]
  }
  return [mean_arrival [registers_below $net]]
}

# A local clock is padded with copies of trunk stages (the trunk's cell and
# trunk_pitch um of wire each), which follow the trunk over the corners, and
# the rest with pad buffers. Its tree hangs on feed, the net after its pads.
proc pad_local {branch stages pads} {
  lassign $branch name kind net
  set feed [dict get $::local_feeds $name]
  set loads {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set y_low  [expr {$::die_height / 2 - $::trunk_pitch / 2}]
  set y_high [expr {$::die_height / 2 + $::trunk_pitch / 2}]
  set input  $feed
  for {set index 0} {$index < $stages} {incr index} {
    set y_from [expr {$index % 2 ? $y_high : $y_low}]
    set y_to   [expr {$index % 2 ? $y_low : $y_high}]
    set input  [trunk_segment $input $::replica_x $y_from $::replica_x $y_to]
  }
  set place [list [expr {round($::replica_x * $::dbu)}] [expr {round($y_low * $::dbu)}]]
  set input [pad_loads $input {} $pads $place]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict set ::local_feeds $name $input
}

proc pad_tap_branch {branch count} {
  lassign $branch name kind net
  set tap   [tap_buffer $net]
  set input [$tap findITerm A]
  set box   [$tap getBBox]
  pad_loads [$input getNet] [list $input] $count [list [$box xMin] [$box yMin]]
}

set local_feeds [dict create]
foreach net $local_nets {
  dict set local_feeds [$net getName] $net
}

# Every branch is brought to the latest one. A pad buffer's delay is
# measured on its branch after the first padding and used from then.
set pad_count 0
set pad_delays [dict create]
set last_arrivals [dict create]
foreach round {1 2 3} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach branch $branches {
    lappend arrivals [branch_arrival $branch]
  }
  set core_arrivals {}
  foreach branch $branches arrival $arrivals {
    if {[lindex $branch 1] ne "local"} {
      lappend core_arrivals $arrival
    }
  }
  set target [tcl::mathfunc::max {*}$core_arrivals]
  set padded 0
  foreach branch $branches arrival $arrivals {
    lassign $branch name kind
    set short [expr {$target - $arrival}]
    if {$kind eq "local"} {
      set short [expr {$short + $local_clock_offset}]
    }
    if {[dict exists $last_arrivals $name]} {
      lassign [dict get $last_arrivals $name] before added
      if {$added > 0 && $arrival > $before} {
        dict set pad_delays $name [expr {($arrival - $before) / $added}]
      }
    }
    set stages 0
    if {$kind eq "local" && $short >= $stage_delay} {
      set stages [expr {int(floor($short / $stage_delay))}]
      set short  [expr {$short - $stages * $stage_delay}]
    }
    set delay [expr {[dict exists $pad_delays $name] ? [dict get $pad_delays $name] : $pad_delay}]
    set pads  [expr {$stages > 0 ? 0 : max(0, int(floor($short / $delay)))}]
    dict set last_arrivals $name [list $arrival [expr {$stages > 0 ? 0 : $pads}]]
    puts [format "clock_trunk: round %d, %-9s %-24s arrival %6.1f ps, %6.1f ps early, %2d stages, %2d pads" \
      $round $kind $name $arrival [expr {$target - $arrival}] $stages $pads]
    if {$stages + $pads == 0} {
      continue
    }
    if {$kind eq "local"} {
      pad_local $branch $stages $pads
    } else {
      pad_tap_branch $branch $pads
    }
    incr padded [expr {$stages + $pads}]
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
}

# Clock gates whose port registers the balance of branch means leaves
# early get pads of their own between their tree net and their clock pin
foreach {gate count} $gate_pads {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "clock_trunk: no clock gate $gate"
  }
  set clock_pin [$inst findITerm CLK]
  set box [$inst getBBox]
  pad_loads [$clock_pin getNet] [list $clock_pin] $count [list [$box xMin] [$box yMin]]
  puts [format "clock_trunk: %d pads ahead of %s" $count $gate]
}
if {$gate_pads ne {}} {
  detailed_placement
}

# The trunk stages copied for hclk's delay stand in one column in the west
# region and were routed without the trunk's rule. Coupled to each other,
# they made hclk 40 ps later in sign-off's extraction than in the flow's.
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]
