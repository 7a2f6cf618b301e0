# ============================================================================
# late_change_timing.tcl    Late budgets and bitmap pin sites on the base top
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set stage      $::env(LATE_STAGE)
set scratch    $::env(LATE_DIR)
set base_sdc   $::env(LATE_BASE_SDC)
set late_sdc   $::env(LATE_SDC)
set propagated $::env(LATE_PROPAGATED)
set routed     $::env(LATE_ROUTED)
set pins_moved [expr {[info exists ::env(LATE_PINS)] && $::env(LATE_PINS) eq "placed"}]
file mkdir $scratch

# ----------------------------------------------------------------------------
# Scratch copy of the stage
# ----------------------------------------------------------------------------

set source_db $results_dir/$stage.odb
if {![file readable $source_db]} {
  puts "late_change: FAIL no database $source_db"
  exit 1
}
file copy -force $source_db $scratch/base.odb
read_db $scratch/base.odb
set_wires

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_timing_constraints {files} {
  if {$::propagated} {
    set ::clock_tree_built 1
  }
  foreach file $files {
    read_sdc $file
  }
  if {$::propagated} {
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Path groups of the late change
# ----------------------------------------------------------------------------

set page_inputs  {page_tvalid page_tdata[*] page_tid[*] page_tlast}
set bmp_outputs  {bmp_tvalid bmp_tdata[*] bmp_tuser[*] bmp_tlast}
set bmp_inputs   {bmp_tready}
set path_groups  [list \
  page_in -from $page_inputs \
  bmp_out -to   $bmp_outputs \
  bmp_in  -from $bmp_inputs \
]

# Worst setup slack of the page inputs, the bitmap ports and the design
proc worst_slacks {step} {
  set figures {}
  foreach {name option ports} $::path_groups {
    set path [lindex [sta::find_timing_paths -path_delay max $option [get_ports $ports] \
                        -group_path_count 1] 0]
    if {$path eq ""} {
      puts "late_change: FAIL no constrained $name path $option $ports at step $step"
      exit 1
    }
    dict set figures $name [get_property $path slack]
  }
  dict set figures all [sta::worst_slack -max]
  set reports $::scratch/reports
  file mkdir $reports
  report_checks -path_delay max -from [get_ports $::page_inputs] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports/${step}_page.txt
  report_checks -path_delay max -to [get_ports $::bmp_outputs] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports/${step}_bmp.txt
  report_checks -path_delay max -from [get_ports $::bmp_inputs] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports/${step}_bmp_tready.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${step}_electrical.txt
  report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${step}_all.txt
  puts [format "late_change: %-8s page_ in %6.1f ps, bmp_ out %6.1f ps, bmp_tready %6.1f ps, overall %6.1f ps" \
    $step [dict get $figures page_in] [dict get $figures bmp_out] [dict get $figures bmp_in] \
    [dict get $figures all]]
  return $figures
}

# A copy of a SPEF without the named nets, and without the coupling
# capacitors from other nets to their old wires, which the timer would
# otherwise add to the moved nets. Every named net must be found with its
# own parasitics, or the check stops.
proc drop_spef_nets {from to names} {
  set drop [dict create]
  foreach name $names {
    dict set drop $name 0
  }
  set refs [dict create]
  set in [open $from r]
  set out [open $to w]
  set section ""
  set skipping 0
  set couplings 0
  while {[gets $in line] >= 0} {
    set fields [split [string trim $line]]
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set ref [lindex $fields 1]
      set name [expr {[dict exists $refs $ref] ? [dict get $refs $ref] : [string map {\\ {}} $ref]}]
      if {[dict exists $drop $name]} {
        dict set drop $name 1
        set skipping 1
      }
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> ref name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $drop $name]} {
        dict set refs $ref $name
      }
    } elseif {$section eq "nets" && !$skipping && [llength $fields] == 4} {
      set moved 0
      foreach node [lrange $fields 1 2] {
        set colon [string last : $node]
        set owner [expr {$colon < 0 ? $node : [string range $node 0 [expr {$colon - 1}]]}]
        if {[dict exists $refs $owner] || [dict exists $drop [string map {\\ {}} $owner]]} {
          set moved 1
        }
      }
      if {$moved} {
        incr couplings
        continue
      }
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && [string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
  dict for {name found} $drop {
    if {!$found} {
      puts "late_change: FAIL no parasitics of the moved net $name in $from"
      exit 1
    }
  }
  puts "late_change: [dict size $drop] moved nets and $couplings coupling capacitors to them left out"
}

# ----------------------------------------------------------------------------
# Base budgets and pins
# ----------------------------------------------------------------------------

# A routed copy is extracted as the flow's routed stages and sign-off
# extract it (extract_def); the router's own extraction reads about 7% more
# capacitance (record "Extraction correlation with sign-off"). A placed copy
# is estimated.
if {$routed} {
  write_def $scratch/base.def
  extract_def $scratch/base.def $scratch/base.spef
  read_spef $scratch/base.spef
} else {
  estimate_parasitics -placement
}
read_timing_constraints [list $base_sdc]
set base [worst_slacks base]

# ----------------------------------------------------------------------------
# Late budgets at the base pins
# ----------------------------------------------------------------------------

read_timing_constraints [list $base_sdc $late_sdc]
set budgets [worst_slacks budgets]

# ----------------------------------------------------------------------------
# Bitmap pins onto the south edge
# ----------------------------------------------------------------------------

# The bus keeps its order round the south-east corner: the lowest pin of
# the east edge comes nearest the corner. Pins sit at three M5 tracks'
# pitch, centred on the late site.
set pin_layer  M5
set pin_pitch  0.144
set pin_centre 648.0

set bmp_terms {}
foreach term [$block getBTerms] {
  if {[string match bmp_* [$term getName]]} {
    set box [$term getBBox]
    lappend bmp_terms [list [$term getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set bmp_terms [lsort -integer -decreasing -index 1 $bmp_terms]
set first_x [expr {$pin_centre - ([llength $bmp_terms] - 1) * $pin_pitch / 2}]

# The ECO's databases have their pins at the late sites already, and are
# only checked below
if {!$pins_moved} {
  set index 0
  foreach term $bmp_terms {
    set x [expr {$first_x + $index * $pin_pitch}]
    place_pin -pin_name [lindex $term 0] -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# Every moved pin must stand on the south edge inside the east fifth
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set sites {}
foreach term [$block getBTerms] {
  if {![string match bmp_* [$term getName]]} {
    continue
  }
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] != 0 || $x < 0.8 * $die_width || $x > $die_width || $layer ne $pin_layer} {
    puts [format "late_change: FAIL %s at x %.3f um, y %.3f um on %s" \
      [$term getName] $x [expr {[$box yMin] / double($dbu)}] $layer]
    exit 1
  }
  lappend sites $x
}
set sites [lsort -real $sites]
if {[llength [lsort -unique $sites]] != [llength $bmp_terms]} {
  puts "late_change: FAIL bitmap pins share a site"
  exit 1
}
puts [format "late_change: %d bmp_ pins on %s at y 0, x %.3f to %.3f um" \
  [llength $sites] $pin_layer [lindex $sites 0] [lindex $sites end]]

# ----------------------------------------------------------------------------
# Late budgets at the late pins
# ----------------------------------------------------------------------------

# Placement estimates price the moved nets' new wires. On a routed copy the
# other nets then take their extracted parasitics back, since the moved
# nets' old wires still run to the east edge. The ECO's routed databases
# keep their extraction.
if {$pins_moved && $routed} {
  read_spef $scratch/base.spef
} elseif {$routed} {
  set moved_nets {}
  foreach net [$block getNets] {
    foreach term [$net getBTerms] {
      if {[string match bmp_* [$term getName]]} {
        lappend moved_nets [$net getName]
      }
    }
  }
  drop_spef_nets $scratch/base.spef $scratch/kept.spef $moved_nets
  estimate_parasitics -placement
  read_spef $scratch/kept.spef
} else {
  estimate_parasitics -placement
}
read_timing_constraints [list $base_sdc $late_sdc]
set late [worst_slacks late]

write_db $scratch/late_change.odb

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set labels {page_in "page_ input" bmp_out "bmp_ output" bmp_in "bmp_tready" all "overall"}
set faults {}
dict for {name label} $labels {
  if {[dict get $late $name] < 0} {
    lappend faults [format "negative %s setup slack %.1f ps after the late change" \
      $label [dict get $late $name]]
  }
}
foreach fault $faults {
  puts "late_change: FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "late_change: PASS $stage"
