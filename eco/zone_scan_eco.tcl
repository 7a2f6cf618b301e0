# ============================================================================
# zone_scan_eco.tcl    Late change ECO on the routed top
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/finish.tcl

set base_db $::env(ECO_BASE)
set block   ""
set dbu     0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc save_step {name} {
  save_stage $name
  puts "eco: saved $name"
}

# Master, place and orientation of every cell, and the pins of every net
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Cells of the snapshot that are gone, new, resized or moved
proc cell_changes {before} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set now [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set now $name 1
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $before $name] ne $place} {
      dict lappend changes moved $name
    }
  }
  dict for {name place} $before {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc print_changes {step changes} {
  set figures {}
  foreach kind {added removed resized moved} {
    lappend figures "$kind [llength [dict get $changes $kind]]"
  }
  puts "eco: $step cells [join $figures {, }]"
}

# Worst setup slack at the slow scene and hold slack at the fast scene of
# the late change's port groups
set page_inputs {page_tvalid page_tdata[*] page_tid[*] page_tlast}
set bmp_outputs {bmp_tvalid bmp_tdata[*] bmp_tuser[*] bmp_tlast}
set bmp_inputs  {bmp_tready}

proc port_slack {delay scene option ports} {
  set path [lindex [sta::find_timing_paths -path_delay $delay $option [get_ports $ports] \
                      -group_path_count 1 -scenes [sta::find_scene $scene]] 0]
  if {$path eq ""} {
    error "eco: no constrained path $option $ports at $scene"
  }
  return [get_property $path slack]
}

proc port_figures {step} {
  set line {}
  foreach {label option ports} [list page_ -from $::page_inputs bmp_ -to $::bmp_outputs bmp_tready -from $::bmp_inputs] {
    lappend line [format "%s setup %.1f hold %.1f" $label \
      [port_slack max slow $option $ports] [port_slack min fast $option $ports]]
  }
  puts "eco: $step ports [join $line {, }] (ps)"
  stage_figures eco_$step
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  set last [string last / $name]
  return [expr {$last < 0 ? "" : [string range $name 0 $last-1]}]
}

# Delay of a cell on a path, from its input to the next cell's input
proc point_delay {path inst} {
  set points [get_property $path points]
  for {set index 0} {$index < [llength $points] - 2} {incr index} {
    if {[pin_instance [get_property [lindex $points $index] pin]] eq $inst} {
      return [expr {[get_property [lindex $points [expr {$index + 2}]] arrival] -
                    [get_property [lindex $points $index] arrival]}]
    }
  }
  return ""
}

# A buffer with no port on either net and one load. In a plain chain its
# input net has one load too; on a trunk it may be one of several.
proc chain_buffer {inst chain} {
  set cell [get_cells $inst]
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer] || [[$::block findInst $inst] isDoNotTouch]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]] > 0} {
      return 0
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads != 1 && ($chain || [get_property $pin direction] eq "output")} {
      return 0
    }
  }
  return 1
}

# Buffers on a failing port path are taken out, the slowest first, while
# the fast corner's hold slack through each stays above hold_floor
proc unbuffer_port {option port setup_target hold_floor {chain 1}} {
  set removed 0
  set tried {}
  while 1 {
    set path [lindex [sta::find_timing_paths -path_delay max $option $port \
                        -group_path_count 1 -scenes [sta::find_scene slow]] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_target} {
      return $removed
    }
    set best ""
    set best_delay 0
    foreach point [get_property $path points] {
      set inst [pin_instance [get_property $point pin]]
      if {$inst eq "" || $inst in $tried || ![chain_buffer $inst $chain]} {
        continue
      }
      set delay [point_delay $path $inst]
      if {$delay ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      return $removed
    }
    lappend tried $best
    set through [get_pins $best/Y]
    set hold_path [lindex [sta::find_timing_paths -path_delay min -through $through \
                             -group_path_count 1 -scenes [sta::find_scene fast]] 0]
    if {$hold_path eq ""} {
      continue
    }
    set fast_delay [point_delay $hold_path $best]
    if {$fast_delay ne "" && [get_property $hold_path slack] - $fast_delay >= $hold_floor} {
      remove_buffers [get_cells $best]
      # Repair refuses some buffers (RSZ-0097); only those gone are counted
      if {[$::block findInst $best] eq "NULL"} {
        incr removed
      }
    }
  }
}

# Cells of a failing port path take the size and threshold flavour that
# gives the port the most setup slack, while its fast corner hold slack
# stays above hold_floor, or where it is below already, no lower
proc port_slacks {option port} {
  set setup [lindex [sta::find_timing_paths -path_delay max $option $port \
                       -group_path_count 1 -scenes [sta::find_scene slow]] 0]
  set hold  [lindex [sta::find_timing_paths -path_delay min $option $port \
                       -group_path_count 1 -scenes [sta::find_scene fast]] 0]
  return [list [get_property $setup slack] [get_property $hold slack]]
}

proc resize_path {option port setup_target hold_floor} {
  lassign [port_slacks $option $port] setup hold
  set hold_floor [expr {min($hold_floor, $hold)}]
  set path [lindex [sta::find_timing_paths -path_delay max $option $port \
                      -group_path_count 1 -scenes [sta::find_scene slow]] 0]
  set resized 0
  set seen {}
  foreach point [get_property $path points] {
    set inst [pin_instance [get_property $point pin]]
    if {$inst eq "" || $inst in $seen || [[$::block findInst $inst] isDoNotTouch]} {
      continue
    }
    lappend seen $inst
    set master [[[$::block findInst $inst] getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_[RL]$} $master -> kind]} {
      continue
    }
    set best $master
    set best_setup $setup
    set candidates {}
    foreach cell [get_lib_cells -quiet "*/${kind}x*_ASAP7_75t_R */${kind}x*_ASAP7_75t_L"] {
      lappend candidates [get_name $cell]
    }
    foreach candidate [lsort -unique $candidates] {
      if {[string match *xp* $candidate] || $candidate eq $master} {
        continue
      }
      replace_cell [get_cells $inst] $candidate
      lassign [port_slacks $option $port] try_setup try_hold
      if {$try_setup > $best_setup + 0.5 && $try_hold >= $hold_floor} {
        set best $candidate
        set best_setup $try_setup
      }
    }
    replace_cell [get_cells $inst] $best
    if {$best ne $master} {
      set setup $best_setup
      incr resized
    }
    if {$setup >= $setup_target} {
      break
    }
  }
  return $resized
}

# The port's worst path is taken again after each pass, since another
# branch of a fanout can become the worst
proc resize_port {option port setup_target hold_floor} {
  set resized 0
  for {set pass 0} {$pass < 20} {incr pass} {
    if {[lindex [port_slacks $option $port] 0] >= $setup_target} {
      break
    }
    set changed [resize_path $option $port $setup_target $hold_floor]
    if {$changed == 0} {
      break
    }
    incr resized $changed
  }
  return $resized
}

# ----------------------------------------------------------------------------
# Base copy
# ----------------------------------------------------------------------------

read_db $base_db
set_wires
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Extracted wires of the base
# ----------------------------------------------------------------------------

# The nets that keep their wires are extracted before the pins move, since
# the moved nets are open until they are routed again
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set moved 0
  foreach term [$net getBTerms] {
    if {[string match bmp_* [$term getName]]} {
      set moved 1
    }
  }
  if {!$moved} {
    lappend kept [$net getName]
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set kept_spef [reports_dir]/eco_kept.spef
write_spef -nets $kept $kept_spef

# ----------------------------------------------------------------------------
# Bitmap pins onto the south edge
# ----------------------------------------------------------------------------

# The bus keeps its order round the south-east corner: the lowest pin of
# the east edge comes nearest the corner. Pins sit at three M5 tracks'
# pitch, centred on the middle of the east fifth of the south edge.
set pin_layer  M5
set pin_pitch  0.144
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set pin_centre [expr {0.9 * $die_width}]

set bmp_terms {}
foreach term [$block getBTerms] {
  if {[string match bmp_* [$term getName]]} {
    set box [$term getBBox]
    lappend bmp_terms [list [$term getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {$bmp_terms eq {}} {
  error "eco: no bmp_ port in [$block getName]"
}
set bmp_terms [lsort -integer -decreasing -index 1 $bmp_terms]
set first_x [expr {$pin_centre - ([llength $bmp_terms] - 1) * $pin_pitch / 2}]

set index 0
foreach term $bmp_terms {
  place_pin -pin_name [lindex $term 0] -layer $pin_layer \
    -location [list [expr {$first_x + $index * $pin_pitch}] 0] -force_to_die_boundary
  incr index
}

# The moved ports' wires still run to the east edge
set moved_nets {}
foreach term $bmp_terms {
  set net [[$block findBTerm [lindex $term 0]] getNet]
  lappend moved_nets [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $bmp_terms] bmp_ pins on $pin_layer at y 0 from x [format %.3f $first_x] um, wires of [llength $moved_nets] nets removed"

save_step eco_1_pins

# ----------------------------------------------------------------------------
# Timing with the late budgets
# ----------------------------------------------------------------------------

read_built_constraints

# Unchanged nets keep the base's extracted wires; the moved nets are
# estimated from the placement until they are routed again
estimate_parasitics -placement
read_spef $kept_spef

port_figures before
write_timing_reports eco_before

# ----------------------------------------------------------------------------
# Frozen clock trees
# ----------------------------------------------------------------------------

# Every clock net and every cell on one, buffers, gates and registers,
# stays as the base has it
set clock_nets 0
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set_dont_touch [$net getName]
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
# Repair may move cells to make room, so the clock cells are locked in
# place as well until the last step
set clock_locked {}
foreach name [dict keys $clock_cells] {
  set_dont_touch [get_cells $name]
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_locked $inst
  }
}
puts "eco: $clock_nets clock nets and [dict size $clock_cells] cells on them kept"

# ----------------------------------------------------------------------------
# Round helpers
# ----------------------------------------------------------------------------

# Unchanged cells stay where they are while new and resized cells are
# legalized round them. Nets whose pins changed, moved or were resized
# lose their wires, and the incremental global route takes them up.
proc legalize_and_release {before_cells before_nets extra_nets step} {
  set changes [cell_changes $before_cells]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && $name ni [dict get $changes resized] && $name ni [dict get $changes moved]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changes [cell_changes $before_cells]
  print_changes $step $changes

  set touched [dict create]
  foreach name $extra_nets {
    dict set touched $name 1
  }
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  lassign [snapshot] after_cells after_nets
  dict for {name pins} $after_nets {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set released 0
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net $name was touched"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr released
  }
  puts "eco: $step $released nets to route again"
  global_route -end_incremental
}

# Hold repair only where an end falls below the margin, which the base
# meets everywhere, so that no end of the base is padded further. Hold
# keeps the base's budgets and must be met, so it may take setup from a
# late port path: on the base of build C9 a page_tid end 1.3 ps short
# otherwise drew buffers elsewhere until the cap stopped the run (RSZ-0060).
proc repair_hold_misses {margin} {
  if {[sta::worst_slack -min -scene fast] < $margin} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -allow_setup_violations
  }
}

proc route_touched {step} {
  set reports [reports_dir]
  detailed_route \
    -output_drc           $reports/${step}_drc.rpt \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer    $::route_top \
    -verbose              1

  set antennas [check_antennas -report_file $reports/${step}_antenna.txt]
  puts "eco: $step antenna violations $antennas"
  if {$antennas > 0} {
    repair_antennas
    detailed_route \
      -output_drc           $reports/${step}_drc.rpt \
      -bottom_routing_layer $::route_bottom \
      -top_routing_layer    $::route_top
  }
}

# ----------------------------------------------------------------------------
# First round: port paths on the base's wires
# ----------------------------------------------------------------------------

remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

# Hold buffers of the port paths, where the fast corner leaves room. The
# target lies well above the repair's margin because the moved nets are
# estimated here and route round the merge partition later. The hold floor
# is kept above the routed margin: on the base of build X4 a floor of 5 ps
# took 197 buffers off and left the page inputs at +0.6 ps of hold in the
# flow's final extraction and +4.2 ps in sign-off.
set unbuffer_target     50
set unbuffer_hold_floor 8
set unbuffered 0
foreach {option ports} [list -from $page_inputs -to $bmp_outputs -from $bmp_inputs] {
  foreach port [get_ports $ports] {
    incr unbuffered [unbuffer_port $option $port $unbuffer_target $unbuffer_hold_floor]
  }
}
puts "eco: $unbuffered buffers taken off the port paths"

# The hold padding on the trunk of page_tvalid's fanout stays: on the base
# of build C9, moving it to the 256 page data registers added 1,510 cells
# against the 1,323 that 3% allows, and left the page inputs short all the
# same.
port_figures unbuffered

# Slew and load of the moved nets, setup, and the hold misses left
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_remap \
  -skip_placing_again -copy_registers off
repair_hold_misses 0

legalize_and_release $cells_before $nets_before $moved_nets repair
port_figures repair
save_step eco_2_repair

route_touched eco_3_route
extract_routed
port_figures route
save_step eco_3_route

# ----------------------------------------------------------------------------
# Second round: setup and hold on the extracted wires
# ----------------------------------------------------------------------------

lassign [snapshot] cells_before nets_before
global_route -start_incremental

# The wires are extracted as sign-off extracts them, and the repair's one
# reference register for both corners lies about 3 ps before sign-off's
# fast one, so no margin is added. With 2 ps, 18 page data ends 1.5 ps
# short drew 895 hold buffers on the base of build C11, which took the ECO
# to 3.33% of the cells.
set extracted_hold_margin 0

# A hold buffer on one branch of a port's fanout trunk (its output net with
# one load, its input net with several) comes off where the fast corner
# leaves the branch's hold at or above that margin without it. On the ECO of
# build C11 (E9), page_tvalid's 11 worst ends lay behind such a buffer
# (25 ps at SS): its branch kept 17.7 ps of hold at FF in the flow and
# 25.3 ps in sign-off, and those ends missed setup by 2.2 ps in sign-off.
set unbuffered 0
foreach {option ports} [list -from $page_inputs -to $bmp_outputs -from $bmp_inputs] {
  foreach port [get_ports $ports] {
    incr unbuffered [unbuffer_port $option $port $setup_margin $extracted_hold_margin 0]
  }
}
puts "eco: $unbuffered branch buffers taken off the port paths"

set resized 0
foreach {option ports} [list -from $page_inputs -to $bmp_outputs -from $bmp_inputs] {
  foreach port [get_ports $ports] {
    incr resized [resize_port $option $port $setup_margin $routed_hold_margin]
  }
}
puts "eco: $resized cells of the port paths resized"

repair_hold_misses $extracted_hold_margin

legalize_and_release $cells_before $nets_before {} extracted_repair
route_touched eco_4_route
extract_routed
port_figures extracted
save_step eco_4_route

foreach inst $clock_locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $cell_vts {
  set tag [string index $vt 0]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

save_step eco_5_fill

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

extract_routed
write_timing_reports final
port_figures final
tool_hook final_report

save_stage final
write_verilog $results_dir/final.v
file copy -force [reports_dir]/extracted.spef $results_dir/final.spef
puts "eco: final database, DEF, netlist and SPEF written"
