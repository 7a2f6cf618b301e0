# ============================================================================
# common.tcl    Kit, libraries and level settings for every stage
# ============================================================================

set level       $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform    $::env(FLOW_HOME)/platforms/asap7
set flow_dir    [file dirname [info script]]

set_thread_count 4

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

source $flow_dir/$level.tcl

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD_DIR)/$block/abstract/$block.lef
}

# ----------------------------------------------------------------------------
# Timing libraries of the corner
# ----------------------------------------------------------------------------

set corner_code [dict get {slow SS typical TT fast FF} $corner]

# Standard cells first: the first Liberty sets the units (ps, fF)
foreach vt $cell_vts {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}

# The memories ship a typical view only, used at every corner
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $block_masters {
  read_liberty $::env(BUILD_DIR)/$block/abstract/${block}_$corner.lib
}

# ----------------------------------------------------------------------------
# Cells that repair may not use
# ----------------------------------------------------------------------------

# Only SDFH flops remain after the scan step; DFF and latch cells stay out so
# that no repair brings back a flop without a scan twin
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* SDFL* DHL* DLL* ICG*
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

proc set_wires {} {
  source $::platform/setRC.tcl

  # The kit's clock estimate (51 ohm/um) is an average of the low layers;
  # the tree runs on M5 and above
  set_wire_rc -clock -layer M5

  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::results_dir/$name.odb
  set_wires
}

proc save_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# Routed parasitics of a DEF, from the extraction that sign-off runs, in a
# session of its own (EXTRACT_CMD). The router's own extraction read 7% more
# net capacitance and spread each wire's coupling along it, so that its
# timing of the routed top came out up to 37 ps better than sign-off's.
proc extract_def {def spef} {
  if {![info exists ::env(EXTRACT_CMD)] || $::env(EXTRACT_CMD) eq ""} {
    error "extract_def: EXTRACT_CMD names no extraction command"
  }
  file delete $spef
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACT_CMD) $::flow_dir/extract.tcl >& [file rootname $spef]_extraction.log
  if {![file exists $spef]} {
    error "extract_def: no parasitics in $spef, see [file rootname $spef]_extraction.log"
  }
}

# Settings and reports that only the router has come from a hook in the
# tools folder; without it the step is skipped
proc tool_hook {step} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
    if {[info procs hook_$step] ne ""} {
      hook_$step
    }
  }
}

# ----------------------------------------------------------------------------
# Registers placed at their loads
# ----------------------------------------------------------------------------

# Registers named in pulled_registers (the far copies at the top) are moved
# to the mean of their loads, with the inverters and buffers that lead
# there. Global placement leaves them by their source, whose other loads
# outnumber theirs, and each then drove its whole net across the die.
proc pull_to_loads {} {
  if {![info exists ::pulled_registers]} {
    return
  }
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $::pulled_registers [$inst getName]]} {
      continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }

    # Follow inverters and buffers to the loads that use the value
    set followers {}
    set sinks {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend followers $load
          foreach next [$load getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
              lappend nets [$next getNet]
            }
          }
        } else {
          lappend sinks [lrange [$iterm getAvgXY] 1 2]
        }
      }
    }
    if {![llength $sinks]} {
      continue
    }

    set x 0
    set y 0
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {round($x / [llength $sinks])}]
    set y [expr {round($y / [llength $sinks])}]

    # The enable multiplexer ahead of D goes with its register, since it
    # also takes the register's own output back
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set drivers {}
      set loads 0
      foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {[llength $drivers] == 1 && $loads == 1} {
        lappend followers [lindex $drivers 0]
      }
    }

    foreach cell [concat [list $inst] $followers] {
      if {[$cell getPlacementStatus] eq "PLACED"} {
        $cell setLocation $x $y
      }
    }
    incr moved
  }
  puts "pull_to_loads: $moved registers moved to their loads"
}
