# ============================================================================
# hold_classes.tcl    Hold buffers and repaired ends by cause
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/finish.tcl

set stage   $::env(STAGE)
set reports $::env(HOLD_REPORTS)
file mkdir $reports

load_stage $stage
read_built_constraints
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Class of a path
# ----------------------------------------------------------------------------

proc port_group {name} {
  switch -glob -- $name {
    ahb_* - hresetn             { return fabric }
    page_* - hdr_*              { return page_header }
    fetch_* - bmp_*             { return core_port }
    scan_* - test_mode - rst_n  { return test_port }
  }
  return other_port
}

proc path_class {start end start_clock end_clock} {
  set start_port [expr {[get_ports -quiet $start] ne ""}]
  set end_port   [expr {[get_ports -quiet $end] ne ""}]
  if {$start_port} {
    return "input_[port_group $start]"
  }
  if {$end_port} {
    return "output_[port_group $end]"
  }
  if {$start_clock ne $end_clock} {
    return "crossing_${start_clock}_to_${end_clock}"
  }
  set start_block [regexp {^u_(lane[0-9]|merge)/} $start]
  set end_block   [regexp {^u_(lane[0-9]|merge)/} $end]
  if {$start_block || $end_block} {
    return partition_$start_clock
  }
  if {[string match */SI $end]} {
    return scan_$start_clock
  }
  return internal_$start_clock
}

# ----------------------------------------------------------------------------
# Worst hold path through each hold buffer
# ----------------------------------------------------------------------------

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set buffers [get_cells -quiet -hierarchical hold*]
set handle  [open $reports/${stage}_buffers.csv w]
puts $handle "buffer,master,class,start,end,start_clock,end_clock,slack_ps"
array set buffer_count {}
array set end_class {}
foreach cell $buffers {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min -scenes fast]
  if {$ends eq ""} {
    set class unconstrained
    set start - ; set end - ; set start_clock - ; set end_clock - ; set slack 0
  } else {
    set path_end    [lindex $ends 0]
    set start       [get_full_name [get_property $path_end startpoint]]
    set end         [get_full_name [get_property $path_end endpoint]]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock   [clock_name [get_property $path_end endpoint_clock]]
    set slack       [get_property $path_end slack]
    set class       [path_class $start $end $start_clock $end_clock]
    set end_class($end) $class
  }
  incr buffer_count($class)
  puts $handle [format "%s,%s,%s,%s,%s,%s,%s,%.1f" $name $master $class $start $end $start_clock $end_clock $slack]
}
close $handle

set ends_count [dict create]
foreach {end class} [array get end_class] {
  dict incr ends_count $class
}

set handle [open $reports/${stage}_classes.txt w]
puts $handle [format "%-36s %8s %8s" class ends buffers]
set total_ends 0
set total_buffers 0
foreach class [lsort [array names buffer_count]] {
  set ends [expr {[dict exists $ends_count $class] ? [dict get $ends_count $class] : 0}]
  puts $handle [format "%-36s %8d %8d" $class $ends $buffer_count($class)]
  incr total_ends $ends
  incr total_buffers $buffer_count($class)
}
puts $handle [format "%-36s %8d %8d" total $total_ends $total_buffers]
close $handle
puts [exec cat $reports/${stage}_classes.txt]
