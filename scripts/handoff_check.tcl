# ============================================================================
# handoff_check.tcl    Hand-off constraints of one mode and corner
# ============================================================================

set handoff  [file normalize $::env(HANDOFF_DIR)]
set mode_sdc $::env(HANDOFF_MODE_SDC)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set reports  $::env(HANDOFF_REPORTS)
set platform [file normalize $::env(FLOW_HOME)/platforms/asap7]
file mkdir $reports

set label  "$mode $corner"
set faults {}

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------

# The kit's ICG views hold the clock arcs under the condition (ENA) +
# (!ENA * SE). With scan_en held at 1 in shift, the timer then passes no
# edge through a gate and leaves its registers unclocked. The session reads
# copies of the sequential views without that condition, as sign-off does.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set gate_views  [file normalize $reports/liberty]
file mkdir $gate_views
foreach vt {RVT LVT SLVT} {
  set kit_view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_*.lib]] 0]
  set handle [open $kit_view]
  set text [read $handle]
  close $handle
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    puts "handoff_check: FAIL no clock gate condition in $kit_view"
    exit 1
  }
  set handle [open $gate_views/[file tail $kit_view] w]
  puts -nonewline $handle $text
  close $handle
  dict set seq_views $vt $gate_views/[file tail $kit_view]
}

# ----------------------------------------------------------------------------
# Files the session may read
# ----------------------------------------------------------------------------

# Only the hand-off folder and the kit are readable. Every command that reads
# a file is stood in for, and a file from anywhere else is refused.
proc readable {file} {
  set path [file normalize $file]
  foreach root [list $::handoff $::platform $::gate_views] {
    if {[string first $root/ $path] == 0} {
      return 1
    }
  }
  return 0
}

proc refuse {command file} {
  set fault "$command reads $file, outside the hand-off folder and the kit"
  lappend ::faults $fault
  puts "handoff_check: FAIL $fault"
  error $fault
}

rename ::source ::handoff_source
proc ::source {args} {
  set file [lindex $args end]
  if {![readable $file]} {
    refuse source $file
  }
  uplevel 1 [list ::handoff_source {*}$args]
}

rename ::open ::handoff_open
proc ::open {file {access r} args} {
  if {[string match {|*} $file] || ([regexp {^[ra]} $access] && ![regexp {[w+]} $access] && ![readable $file])
      || ([lsearch -exact {RDONLY RDWR} [lindex $access 0]] >= 0 && ![readable $file])} {
    refuse open $file
  }
  ::handoff_open $file $access {*}$args
}

foreach command {read_sdc read_liberty read_verilog read_spef read_sdf read_lef read_def read_db include} {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff_$command
  proc ::$command {args} [format {
    set file [lindex $args end]
    if {![readable $file]} {
      refuse %1$s $file
    }
    uplevel 1 [list ::handoff_%1$s {*}$args]
  } $command]
}

foreach command {exec load} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [format {refuse %1$s [join $args]} $command]
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The kit's cells carry timing groups on output pins, which the timer skips
suppress_msg 1212

# Standard cells first: the first Liberty sets the units (ps, fF)
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
  read_liberty [dict get $seq_views $vt]
}

# The memories ship a typical view only, used at every corner
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach level {scan_lane bitmap_merge zone_scan} {
  read_verilog $handoff/$level.v
}
link_design zone_scan

set partitions {u_lane0 scan_lane u_lane1 scan_lane u_lane2 scan_lane u_lane3 scan_lane u_merge bitmap_merge}
dict for {path level} $partitions {
  if {[llength [get_cells -quiet $path/*]] == 0} {
    puts "handoff_check: FAIL $path holds no cells; its netlist is missing"
    exit 1
  }
}

read_spef $handoff/zone_scan.spef
dict for {path level} $partitions {
  read_spef -path $path $handoff/$level.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The lines between the two markers are the constraints' own messages. The
# make rule fails the check on any warning or error among them.
set zone_scan_corner $corner
puts "handoff_check: constraints begin"
if {[catch {source $handoff/constraints/$mode_sdc} message]} {
  puts "handoff_check: constraints end"
  puts "handoff_check: FAIL $mode_sdc: $message"
  exit 1
}
puts "handoff_check: constraints end"

# Every port budget must count from a reference pin
write_sdc -no_timestamp $reports/${mode}_${corner}.sdc
set referenced 0
set unreferenced 0
set channel [::handoff_open $reports/${mode}_${corner}.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {[string first " -reference_pin " $line] >= 0} {
      incr referenced
    } else {
      incr unreferenced
    }
  }
}
close $channel
puts "handoff_check: $referenced port delays with a reference pin, $unreferenced without"
if {$referenced == 0 || $unreferenced > 0} {
  lappend faults "$unreferenced port delays count from no reference pin ($referenced do)"
}
foreach {clock words} [list clk $core hclk $fabric] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    lappend faults "no reference pin for $clock"
  } else {
    puts "handoff_check: $clock reference [get_full_name [lindex $words $at+1]]"
  }
}

# ----------------------------------------------------------------------------
# Unclocked and unconstrained
# ----------------------------------------------------------------------------

# The endpoints that the top's sign-off configuration lets go untimed: the
# AHB address, size and transfer bits that are never read ([[allow]]
# unread_input) and, in func mode, the first stage of the rst_n synchronizer,
# which only a set_max_delay bounds ([[crossing]] reset)
set allowed {ahb_haddr[0] ahb_haddr[1] ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_htrans[0]}
if {$mode eq "func"} {
  lappend allowed {u_reset/u_rst_sync/stage_first$_DFF_P_/D}
}

check_setup -verbose -no_clock -unconstrained_endpoints -loops > $reports/${mode}_${corner}_check_setup.txt
set channel [::handoff_open $reports/${mode}_${corner}_check_setup.txt]
set section ""
set unconstrained {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line]} {
    set section unconstrained
  } elseif {[string match "  *" $line] && $section eq "unconstrained"} {
    lappend unconstrained [string trim $line]
  } else {
    set section other
    lappend faults "check_setup: $line"
  }
}
close $channel
set extra [lmap name $unconstrained {expr {$name in $allowed ? [continue] : $name}}]
puts "handoff_check: [llength $unconstrained] unconstrained endpoints, [llength $extra] beyond the sign-off modes'"
if {[llength $extra]} {
  lappend faults "unconstrained endpoints beyond the sign-off modes': [join [lrange $extra 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The worst path overall, and the worst whose endpoint lies outside the
# partitions, which is where the top's own sign-off times its paths
proc worst_outside {delay} {
  foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 5000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^u_(lane[0-3]|merge)/} $end]} {
      return [list [get_property $path slack] $end]
    }
  }
  return {}
}

foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap} -digits 1 \
    > $reports/${mode}_${corner}_${check}.txt
  set worst [sta::worst_slack -$delay]
  set outside [worst_outside $delay]
  if {$worst eq "" || ![string is double -strict $worst] || ![llength $outside]} {
    lappend faults "no timed $check path"
    continue
  }
  puts [format "handoff_check: %s %s worst %.1f ps, outside the partitions %.1f ps at %s" \
    $label $check $worst [lindex $outside 0] [lindex $outside 1]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts "handoff_check: FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "handoff_check: PASS $label"
