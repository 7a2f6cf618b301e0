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

# ----------------------------------------------------------------------------
# Base budgets and pins
# ----------------------------------------------------------------------------

# A routed copy is extracted; a placed one is estimated
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $scratch/base.spef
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
  write_spef -nets $kept $scratch/kept.spef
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
