# ============================================================================
# finish.tcl    Corners and helpers for the stages after placement
# ============================================================================

# Sourced after common.tcl, which has read the slow corner as the session's
# first libraries, so those link the design and set the units.

# Cells that repair may not use once the tree stands, beyond the common list,
# and cells of that list that hold repair may use
set tree_repair_dont_use {}
set tree_repair_use      {}

source $flow_dir/$level.finish.tcl

# ----------------------------------------------------------------------------
# Slow and fast scenes
# ----------------------------------------------------------------------------

# The memories' typical view serves both scenes. Each scene takes its own
# libraries, so the fast cells never lend their delays to the slow scene.
set slow_libraries [lmap library [get_libs *] {get_name $library}]

set fast_libraries {}
foreach vt $cell_vts {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]]
    read_liberty [lindex $files 0]
    lappend fast_libraries [lindex $files 0]
  }
}
foreach macro $macro_masters {
  lappend fast_libraries $macro
}
foreach block $block_masters {
  read_liberty $::env(BUILD_DIR)/$block/abstract/${block}_fast.lib
  lappend fast_libraries $::env(BUILD_DIR)/$block/abstract/${block}_fast.lib
}

define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Constraints once the tree stands: port budgets follow its mean arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {$::tree_repair_dont_use ne {}} {
    set_dont_use [get_lib_cells $::tree_repair_dont_use]
  }
}

# Hold repair behind the tree, with the cells of tree_repair_use freed for
# it alone: setup and slew repair would take them as slow buffers
proc repair_hold {args} {
  if {$::tree_repair_use ne {}} {
    unset_dont_use [get_lib_cells $::tree_repair_use]
  }
  repair_timing -hold {*}$args
  if {$::tree_repair_use ne {}} {
    set_dont_use [get_lib_cells $::tree_repair_use]
  }
}

# Options that only the router has come from the hook file; none without it
proc tool_options {step} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
    if {[info procs options_$step] ne ""} {
      return [options_$step]
    }
  }
  return {}
}

# Routed wires are extracted from a DEF of the design in hand and read for
# each scene
proc extract_routed {} {
  set reports [reports_dir]
  write_def $reports/extracted.def
  extract_def $reports/extracted.def $reports/extracted.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $reports/extracted.spef
  }
}

proc reports_dir {} {
  set reports $::results_dir/reports
  file mkdir $reports
  return $reports
}

# Slack at each scene, rounded to 0.1 ps, and the figures of a stage
proc stage_figures {stage} {
  set setup [sta::worst_slack -max -scene slow]
  set hold  [sta::worst_slack -min -scene fast]
  set tns   [sta::total_negative_slack -max -scene slow]
  set cells 0
  set area  0.0
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: setup WNS slow %.1f ps, TNS slow %.1f ps, hold WNS fast %.1f ps" \
    $stage $setup $tns $hold]
  puts [format "%s: cells %d, cell area %.1f um2" $stage $cells $area]
}

# Setup at the slow scene and hold at the fast one, with clock figures
proc write_timing_reports {stage} {
  set reports [reports_dir]
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold.txt
  report_clock_skew -digits 1                                                > $reports/${stage}_skew.txt
  report_clock_latency -digits 1                                             > $reports/${stage}_latency.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators       > $reports/${stage}_electrical.txt
  report_design_area                                                         > $reports/${stage}_area.txt
}
