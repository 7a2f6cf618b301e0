# ============================================================================
# scan_stitch.tcl    First placement, then chains stitched by location
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage 2_3_scan
read_constraints

global_placement -density $place_density
pull_to_loads

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops and their clock roots
# ----------------------------------------------------------------------------

# The root is the port that the clock pin reaches through clock gates and
# buffers; chains keep to one root, so no chain needs a lockup latch
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_root $root [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------

# Ports already wired to a partition's chain are passed over
proc port_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend scan_inputs [list $index [port_x $bterm] $bterm]
    }
  }
}
if {[llength $scan_inputs] != $scan_chains} {
  error "scan_stitch: [llength $scan_inputs] free scan inputs, $scan_chains chains planned"
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Chains per root in proportion to its flops, at least one each
set total 0
dict for {root flops} $flops_by_root {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {root flops} $flops_by_root {
  set share [expr {max(1, int(round(double($scan_chains) * [llength $flops] / $total)))}]
  dict set shares $root $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# A strip is walked north in its west half and back south in its east half,
# in bands of scan_band um whose x order alternates, so it starts and ends
# near the south edge where the scan pins are
proc serpentine {flops north} {
  set banded {}
  foreach flop $flops {
    set band [expr {int(floor([lindex $flop 2] / $::scan_band))}]
    lappend banded [list $band {*}$flop]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {!$north} {
    set bands [lreverse $bands]
  }
  set east 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $banded $band]
    set members [lsort -real -index 2 [expr {$east ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lappend order [lrange $member 1 end]
    }
    set east [expr {!$east}]
  }
  return $order
}

set chains {}
dict for {root flops} $flops_by_root {
  set count [dict get $shares $root]
  set flops [lsort -real -index 1 $flops]
  set size  [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half    [expr {[llength $members] / 2}]
    set order   [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                        [serpentine [lrange $members $half end] 0]]
    lappend chains [list [lindex $order 0 1] $root $order]
  }
}

# No chain ends on a synchronizer's first stage: the latest flop of the
# order that may end a chain is moved to its end
proc may_end {inst} {
  foreach pattern $::scan_end_avoid {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set chains       [lsort -real -index 0 $chains]
set scan_inputs  [lsort -real -index 1 $scan_inputs]
set report       [open $results_dir/scan_chains.txt w]
set scan_buffer  [$db findMaster BUFx2_ASAP7_75t_R]

foreach chain $chains input $scan_inputs {
  lassign $chain start_x root order
  lassign $input index pin_x bterm
  set flops [lmap flop $order {lindex $flop 0}]

  set last [llength $flops]
  while {[incr last -1] >= 0 && ![may_end [lindex $flops $last]]} {}
  if {$last < 0} {
    error "scan_stitch: chain $index holds only synchronizer stages"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $bterm connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The scan output port was tied low in the RTL; a buffer from the last
  # flop takes the tie's place
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex $flops end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %2d  root %-6s %5d flops" $index $root [llength $flops]]
  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] root $root length [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report

global_connect
save_stage 3_1_stitch
