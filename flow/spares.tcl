# ============================================================================
# spares.tcl    Spare cell groups for later metal-only fixes
# ============================================================================
#
# After placement, groups of unused gates and flip-flops are spread over the
# level so that a fix made once the base layers are frozen finds spare cells
# near any placed cell. The stage:
#
#   1. reads the placed standard cells, the rows and the blocks and memories
#      from the database;
#   2. lays a square grid of points over the core (spare_pitch), keeps each
#      point that has placed cells within spare_reach, and moves it onto the
#      placed cell nearest to it, so that a group stands on a row among the
#      level's own logic and never over a block or memory; a point with only
#      free rows in reach goes onto the nearest row;
#   3. adds a group for each placed cell or free row point that is still
#      farther than spare_reach from every group, since the tree builder and
#      repair place cells on free rows later;
#   4. gives every group the same whole number of sets of the mix below,
#      enough for spare_share of the placed cells in all;
#   5. ties every input low by tie cells of the group, leaves every output
#      open and clocks the flip-flops from the level's clock port, so that
#      the tree builder takes them as sinks;
#   6. marks the gates, tie cells and tie nets dont_touch (flip-flops stay
#      free, since the tree builder stops on a dont_touch sink), legalizes
#      the spares alone onto free sites, fixes them in place, and checks and
#      reports the distances.
#
# A spare's name says its group and kind: spare_g<group>_<kind>_<n>; the tie
# cells are spare_g<group>_tie<n> and drive nets spare_g<group>_lo<n>.

source [file dirname [info script]]/common.tcl

load_stage 3_2_place
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Farthest distance in um from a placed cell to the nearest cell of a group.
# The plan's bound is 30 um; the groups are laid for 26 um, which leaves
# room for legalization and later repair moving cells.
set spare_bound 30.0
if {![info exists spare_reach]} { set spare_reach 26.0 }
if {![info exists spare_pitch]} { set spare_pitch 36.0 }
if {![info exists spare_share]} { set spare_share 0.012 }
if {![info exists spare_clock]} { set spare_clock clk }

# One set of the mix: what a late fix at this block is likely to need.
#   INVx1, BUFx2      polarity and a repeater on a rerouted net
#   NAND2x1, NOR2x1   any gating term or new condition
#   AOI21x1, OAI21x1  a condition added to or taken from an enable in one cell
#   XOR2x1            a comparison bit or a polarity set by a signal
#   AO22x1            a 2:1 multiplexer with the set's inverter on the select
#                     (the kit has no multiplexer cell)
#   SDFHx1            a state bit; the scan twin, so that a later metal fix
#                     can also put it on a chain
#   TIEHIx1           a constant 1 (every input here is tied low)
# Sizes are the smallest that repair itself uses (the xp sizes are barred).
# A level's settings may give fewer of each (spare_mix) where it needs many
# groups.
if {![info exists spare_mix]} {
set spare_mix {
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R   1
  mux2  AO22x1_ASAP7_75t_R   1
  dff   SDFHx1_ASAP7_75t_R   2
  tiehi TIEHIx1_ASAP7_75t_R  1
}
}
set tie_master    TIELOx1_ASAP7_75t_R
# Inputs that one tie cell drives
set tie_fanout    16

# ----------------------------------------------------------------------------
# Placed cells, rows, blocks and memories
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  lappend cells [centre $inst]
}
set placed [llength $cells]
if {$placed == 0} {
  error "spares: no placed standard cell"
}

set rows [$block getRows]
if {![llength $rows]} {
  error "spares: no rows"
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set obstacles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr obstacles
  }
}
puts [format "spares: %d placed cells, %d rows, %d blocks and memories, core %.1f x %.1f um" \
        $placed [llength $rows] $obstacles [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Free row area, as points every 4 um along bands of rows 2 um apart, where
# the tree builder and repair may still put cells
set room {}
set seen_room [dict create]
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int(floor($y / 2.0))}]
  for {set x [expr {[$box xMin] / double($dbu) + 2.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 4.0}]} {
    set key [list $band [expr {int(floor($x / 4.0))}]]
    if {![dict exists $seen_room $key]} {
      dict set seen_room $key 1
      lappend room [list $x $y]
    }
  }
}

# Points in bins of spare_reach / 2, so that a search looks at nearby bins only
set bin [expr {$spare_reach / 2.0}]
proc bin_of {x y} {
  return [list [expr {int(floor(($x - $::core_x0) / $::bin))}] [expr {int(floor(($y - $::core_y0) / $::bin))}]]
}
proc binned {points} {
  set bins [dict create]
  foreach point $points {
    dict lappend bins [bin_of {*}$point] $point
  }
  return $bins
}
set cell_bins [binned $cells]
set room_bins [binned $room]

# Points of a bin set within reach of a point, and the one nearest to it
proc near {bins x y reach} {
  lassign [bin_of $x $y] bx by
  set span [expr {int(ceil($reach / $::bin))}]
  set found 0
  set best ""
  set best_d 1e30
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $bins [list $i $j]]} {
        continue
      }
      foreach point [dict get $bins [list $i $j]] {
        lassign $point px py
        set d [expr {hypot($px - $x, $py - $y)}]
        if {$d <= $reach} {
          incr found
        }
        if {$d < $best_d} {
          set best_d $d
          set best $point
        }
      }
    }
  }
  return [list $found $best $best_d]
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# Grid points with placed cells or free rows in reach, each moved onto the
# nearest placed cell, or onto the nearest row where no cell is in reach
set sites {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($j + 0.5) * ($core_y1 - $core_y0) / $lines}]
    lassign [near $cell_bins $x $y $spare_reach] found best
    if {$found > 0} {
      lappend sites $best
      continue
    }
    lassign [near $room_bins $x $y $spare_reach] found best
    if {$found > 0} {
      lappend sites $best
    }
  }
}
set grid_sites [llength $sites]

# Distance from a point to the nearest site
proc nearest_site {x y sites} {
  set best 1e30
  foreach site $sites {
    lassign $site sx sy
    set d [expr {hypot($sx - $x, $sy - $y)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

# A cell or row point still out of reach becomes a site itself
foreach point [concat $cells $room] {
  if {[nearest_site {*}$point $sites] > $spare_reach} {
    lappend sites $point
  }
}
set groups [llength $sites]
puts "spares: $groups groups ($grid_sites on the ${spare_pitch} um grid, [expr {$groups - $grid_sites}] added for points out of reach), [llength $room] row points"

# ----------------------------------------------------------------------------
# Group size
# ----------------------------------------------------------------------------

set set_size 0
foreach {kind master count} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  incr set_size $count
}
set wanted [expr {int(ceil($spare_share * $placed))}]
set sets   [expr {int(ceil(double($wanted) / ($groups * $set_size)))}]
set total  [expr {$sets * $set_size * $groups}]
puts [format "spares: %d sets of %d cells a group, %d spare cells (%.2f%% of %d placed cells, %.2f%% wanted)" \
        $sets $set_size $total [expr {100.0 * $total / $placed}] $placed [expr {100.0 * $spare_share}]]

# ----------------------------------------------------------------------------
# Cells, ties and clock
# ----------------------------------------------------------------------------

set clock_bterm [$block findBTerm $spare_clock]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "spares: no clock port $spare_clock"
}
set clock_net [$clock_bterm getNet]
set tie_lib [$db findMaster $tie_master]

# Inputs of a spare that are tied: every input signal but the clock
proc tied_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

set created {}
set spares_by_kind [dict create]
set ties 0
for {set g 0} {$g < $groups} {incr g} {
  lassign [lindex $sites $g] sx sy
  set x [expr {round($sx * $dbu)}]
  set y [expr {round($sy * $dbu)}]
  set group_cells {}
  set inputs {}
  foreach {kind master count} $spare_mix {
    for {set n 0} {$n < $count * $sets} {incr n} {
      set name [format "spare_g%02d_%s_%d" $g $kind $n]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend group_cells $inst
      dict incr spares_by_kind $kind
      if {$kind eq "dff"} {
        [$inst findITerm CLK] connect $clock_net
      }
      lappend inputs {*}[tied_inputs $inst]
    }
  }
  # Tie cells, each for up to tie_fanout inputs
  set t 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_lib [format "spare_g%02d_tie%d" $g $t]]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block [format "spare_g%02d_lo%d" $g $t]]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend group_cells $tie
    incr t
    incr ties
  }
  foreach inst $group_cells {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lappend created {*}$group_cells
}
puts "spares: $ties tie cells"
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The level's own cells are locked, so that the spares take free sites near
# their group's point and no placed cell moves. The spares then stay where
# they are.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $created {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $created {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

# Every placed cell against the nearest spare cell of any group, after
# legalization
set spare_points [dict create]
foreach inst $created {
  if {[string match *_tie* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend spare_points [bin_of $x $y] [list $x $y]
}
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  lassign [bin_of $x $y] bx by
  set best 1e30
  for {set span 2} {$best > $span * $bin && $span < 40} {incr span 2} {
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
      for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
        if {[dict exists $spare_points [list $i $j]]} {
          foreach point [dict get $spare_points [list $i $j]] {
            set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {$d < $best} {
              set best $d
            }
          }
        }
      }
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}

set reports $results_dir/reports
file mkdir $reports
set report [open $reports/spares.txt w]
puts $report "spares: $groups groups, $sets sets of $set_size cells each, $total spare cells, $ties tie cells"
dict for {kind count} $spares_by_kind {
  puts $report [format "spares: %-6s %d" $kind $count]
}
puts $report [format "spares: %.2f%% of %d placed cells" [expr {100.0 * $total / $placed}] $placed]
puts $report [format "spares: farthest placed cell %.1f um from a spare (%s), bound %.1f um" $worst $worst_cell $spare_bound]
close $report
puts [format "spares: farthest placed cell %.1f um from a spare (%s), bound %.1f um" $worst $worst_cell $spare_bound]
if {$worst > $spare_bound} {
  error "spares: a placed cell is farther than $spare_bound um from every group"
}

save_stage 3_3_spares
