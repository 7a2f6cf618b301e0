# ============================================================================
# flat_timing.tcl    Flat timing of the top with its partitions
# ============================================================================

set corner     $::env(FLAT_CORNER)
set top        $::env(FLAT_TOP)
set netlists   $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_PARASITICS)
set sdc        $::env(FLAT_SDC)
set propagated $::env(FLAT_PROPAGATED)
set reports    $::env(FLAT_REPORTS)
set platform   $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set faults {}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [concat $netlists [dict values $parasitics] [list $sdc]] {
  if {![file readable $file]} {
    lappend faults "missing input $file"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "flat_timing: FAIL $fault"
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set corner_code [dict get {slow SS fast FF} $corner]

# Standard cells first: the first Liberty sets the units (ps, fF)
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}

# The memories ship a typical view only, used at both corners
set macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top

# A partition whose module was not read links as an empty box
dict for {path spef} $parasitics {
  if {$path ne "." && [llength [get_cells -quiet $path/*]] == 0} {
    puts "flat_timing: FAIL $path holds no cells; its netlist is missing"
    exit 1
  }
}

dict for {path spef} $parasitics {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the top's own register nearest the mean clock
# arrival of the top's own registers, as the top's own timing finds it with
# the partitions as blocks. Over every partition's registers as well, the
# mean lay about 25 ps later at FF on the routed top and moved every port
# budget with it. The clocks are made here only to find that register.
proc top_reference_pin {clock partitions} {
  set pins {}
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach path $partitions {
      if {[string match $path/* $name]} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$rise eq "" || $early eq ""} {
      continue
    }
    lappend pins $name
    lappend times [expr {($rise + $early) / 2.0}]
  }
  if {![llength $pins]} {
    error "flat_timing: no register of the top's own on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best ""
  foreach name $pins time $times {
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $name
      set best_off $off
    }
  }
  puts [format "flat_timing: %s reference %s, %.1f ps from the mean of %d top registers" \
    $clock $best $best_off [llength $pins]]
  return $best
}

if {$propagated} {
  set ::clock_tree_built 1
  set partitions [lmap path [dict keys $parasitics] {expr {$path eq "." ? [continue] : $path}}]
  create_clock -name clk  -period 1000 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set ::top_reference_pins [dict create \
    clk  [top_reference_pin clk $partitions] \
    hclk [top_reference_pin hclk $partitions]]
  delete_clock [get_clocks clk]
  delete_clock [get_clocks hclk]
}
read_sdc $sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The partitions' memories have a typical view only. Their own constraints
# derate them by 10%, which the top's constraints leave out, so the flat run
# adds the same derates.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

report_parasitic_annotation -report_unannotated > $reports/${corner}_annotation.txt

# Tie cells hold a constant and drivers without a load carry no path, so
# neither needs parasitics; any other unannotated driver fails the check
set accepted   {}
set unannotated {}
set lines [split [read [set channel [open $reports/${corner}_annotation.txt]]] \n]
close $channel
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -quiet -of_objects $pin]
    set members [expr {$net eq "" ? 0 :
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {[string match TIE* $reference]} {
      dict incr accepted "tie cell"
    } elseif {$members <= 1} {
      dict incr accepted "unloaded pin"
    } else {
      lappend unannotated $name
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      dict incr accepted "unloaded port"
    } else {
      lappend unannotated $name
    }
  } else {
    lappend faults "unparsed annotation line: $line"
  }
}
dict for {kind count} $accepted {
  puts "flat_timing: $count unannotated drivers accepted ($kind)"
}
if {[llength $unannotated]} {
  set channel [open $reports/${corner}_unannotated.txt w]
  puts $channel [join $unannotated \n]
  close $channel
  lappend faults "[llength $unannotated] unannotated drivers, first [lindex $unannotated 0],\
    all in $reports/${corner}_unannotated.txt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Unclocked registers or loops leave paths untimed and fail the check;
# unconstrained endpoints are counted and listed in the report
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $reports/${corner}_check_setup.txt
set channel [open $reports/${corner}_check_setup.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "  *" $line] || [string match {\[WARNING STA-3366\]*} $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    puts "flat_timing: $count unconstrained endpoints"
  } else {
    lappend faults "check_setup: $line"
  }
}
close $channel

set partition_pins [get_pins -quiet [lmap path [dict keys $parasitics] {
  if {$path eq "."} continue
  string cat $path/*
}]]

report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${corner}_${check}.txt
report_checks -path_delay $delay -through $partition_pins -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/${corner}_${check}_partition_ports.txt
report_checks -path_delay $delay -format end -slack_max 0 -group_path_count 1000 \
  > $reports/${corner}_${check}_violators.txt

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

set worst     [sta::worst_slack -$delay]
set total     [sta::total_negative_slack -$delay]
set violators [llength [sta::find_timing_paths -path_delay $delay -slack_max -0.001 \
                          -group_path_count 100000 -endpoint_path_count 1]]
set crossing  [lindex [sta::find_timing_paths -path_delay $delay -through $partition_pins \
                          -group_path_count 1] 0]
puts [format "flat_timing: %s %s worst slack %.1f ps, total negative %.1f ps, failing endpoints %d" \
  $corner $check $worst $total $violators]
if {$crossing eq ""} {
  lappend faults "no timed path crosses a partition port"
} else {
  puts [format "flat_timing: %s %s worst slack through partition ports %.1f ps" \
    $corner $check [get_property $crossing slack]]
}


if {$worst < 0} {
  lappend faults [format "negative %s slack %.1f ps at the %s corner" $check $worst $corner]
}
foreach fault $faults {
  puts "flat_timing: FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "flat_timing: PASS $corner $check"
