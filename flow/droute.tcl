# ============================================================================
# droute.tcl    Detailed route, antennas and repair on extracted wires
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/finish.tcl

load_stage 5_1_grt
read_built_constraints

set reports [reports_dir]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -verbose              1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so the check is expected to find none
set antennas [check_antennas -report_file $reports/5_2_route_antenna.txt]
puts "droute: antenna violations $antennas"
if {$antennas > 0} {
  repair_antennas
  detailed_route \
    -output_drc           $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_routed
stage_figures 5_2_route_extracted

if {[sta::worst_slack -max -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0} {
  tool_hook route_repair
  extract_routed
}

# ----------------------------------------------------------------------------
# Hold ends left by the repair
# ----------------------------------------------------------------------------

# The repair adds whole buffers of 10 ps or more at FF, and about twice that
# at SS. An end that misses hold by less than that, with less setup slack
# than a buffer costs, takes none (the top's bmp_tready end in u_output's
# count). There one cell of the path takes the size of a buffer or delay
# cell that meets hold and keeps the most setup. The swapped cells are
# legalized with every other cell locked, and only their nets are routed
# again.
set swap_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set swap_hold_margin 1.0

proc end_slacks {pin} {
  set hold  [lindex [sta::find_timing_paths -to $pin -path_delay min -scenes [sta::find_scene fast]] 0]
  set setup [lindex [sta::find_timing_paths -to $pin -path_delay max -scenes [sta::find_scene slow]] 0]
  return [list [get_property $hold slack] [get_property $setup slack]]
}

proc swap_for_hold {cells margin} {
  set block   [ord::get_db_block]
  set swapped {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 \
                  -endpoint_path_count 1 -scenes [sta::find_scene fast]] {
    set end [get_property $path endpoint]
    foreach point [lreverse [get_property $path points]] {
      set inst [$block findInst [file dirname [get_full_name [get_property $point pin]]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || $inst in $swapped} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {$master ni $cells} {
        continue
      }
      set best       $master
      set best_setup 0
      foreach cell $cells {
        replace_cell [get_cells [$inst getName]] $cell
        lassign [end_slacks $end] hold setup
        if {$hold >= $margin && $setup >= $best_setup} {
          set best       $cell
          set best_setup $setup
        }
      }
      replace_cell [get_cells [$inst getName]] $best
      if {$best ne $master} {
        puts "droute: [$inst getName] $master to $best for [get_full_name $end]"
        lappend swapped $inst
        break
      }
    }
  }
  return $swapped
}

if {[sta::worst_slack -min -scene fast] < 0} {
  global_route -start_incremental
  set swapped [swap_for_hold $swap_cells $swap_hold_margin]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $swapped && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer    $route_top
  extract_routed
  puts "droute: [llength $swapped] cells swapped for hold"
}

write_timing_reports 5_2_route
stage_figures 5_2_route

save_stage 5_2_route
