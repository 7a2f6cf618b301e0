# ============================================================================
# handoff_reference_pins.tcl    Reference pins of one corner for hand-off
# ============================================================================

set level       $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set corner      $::env(CORNER)
set platform    $::env(FLOW_HOME)/platforms/asap7
set revision $::env(HANDOFF_REVISION)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set late_sdc [expr {[info exists ::env(HANDOFF_LATE_SDC)] ? $::env(HANDOFF_LATE_SDC) : ""}]
set output   $::env(HANDOFF_PINS)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The level's cell types, macros and partitions, as the flow reads them
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir $level.tcl]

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

# Standard cells first: the first Liberty sets the units (ps, fF)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt $cell_vts {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $block_masters {
  read_liberty $::env(BUILD_DIR)/$block/abstract/${block}_$corner.lib
}

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

# OpenROAD cannot read the router's database, so the routed top comes from
# its DEF, which sign-off reads too.
read_def $results_dir/final.def

# The names of the flat top hold the hierarchy divider. Sign-off's extraction
# writes them with | as the SPEF's divider, which keeps each name whole, and
# its sessions read them so; the flow's extraction writes /, so a copy with |
# is read here. With / the timer finds no instance in the flat top.
set spef [file rootname $output].spef
exec sed {s@^\*DIVIDER /$@*DIVIDER |@} $results_dir/final.spef > $spef
if {[catch {exec grep -q {^\*DIVIDER |$} $spef}]} {
  error "handoff_reference_pins: $results_dir/final.spef has no divider line to set"
}
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /
file delete $spef

# Sign-off loads one corner a session and reads the parasitics before the
# constraints, so the helper ranks the registers on this corner's arrivals.
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints with the sign-off helper
# ----------------------------------------------------------------------------

# The mode file sets core and fabric from at_mean_arrival, and the late
# budgets set them again from their own calls.
proc reference_of {words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff_reference_pins: at_mean_arrival gave no reference pin ($words)"
  }
  return [get_full_name [lindex $words $at+1]]
}

uplevel #0 [list source $mode_sdc]
set calls [list \
  clk  [file tail $mode_sdc] [reference_of $::core] \
  hclk [file tail $mode_sdc] [reference_of $::fabric]]
if {$late_sdc ne ""} {
  uplevel #0 [list source $late_sdc]
  lappend calls \
    clk  [file tail $late_sdc] [reference_of $::core] \
    hclk [file tail $late_sdc] [reference_of $::fabric]
}

# Every call on one clock must name the same register
set pins {}
foreach {clock file pin} $calls {
  puts "handoff_reference_pins: $revision $corner $clock $pin ($file)"
  if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
    error "handoff_reference_pins: $clock resolved to [dict get $pins $clock] and to $pin"
  }
  dict set pins $clock $pin
}

set channel [open $output w]
puts $channel [list $corner $pins]
close $channel
