# ============================================================================
# synth.tcl    Synthesis of one level at the slow corner
# ============================================================================

# Level, results folder, constraints, file list, then the timing views of
# macros and partitions
lassign $argv level results_dir sdc_file file_list
set macro_libs [lrange $argv 4 end]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $results_dir
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT first, so flops and clock cells default to it; SLVT is left for repair
foreach vt {RVT LVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# Macro and partition views last, since the first Liberty sets the units
foreach lib $macro_libs {
  read_liberty $lib
}

# Flops only where a scan twin exists: DFFHQNx1..x3 become SDFHx1..x3 in the
# scan step, so DFFHQx4 (Q output) and every reset or falling-edge flop go
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFASRHQNx1_* DFFL* SDF* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers that are constant or equal from reset stay, so that the netlist
# pairs register by register with the RTL in the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {
  scan_lane     core_reset
  bitmap_merge  core_reset
  zone_scan     {rst_n hresetn}
} $level]

# The RTL places its own clock gates (clock_gate wrapper, test enable on
# scan_en); inferred gates would tie their test enable low and stop shifting
set_clock_gating -off

set_keep_hierarchy -all -across

set files {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list_handle

read_rtl -top $level {*}$files
link_design $level

# The constraints source the sign-off helper for their port budgets
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort medium

set reports $results_dir/reports
file mkdir $reports

report_results                    > $reports/synth_results.txt
report_cell_usage                 > $reports/synth_cells.txt
report_estimate -path_count 20    > $reports/synth_paths.txt
report_checks -path_count 5       > $reports/synth_checks.txt

write_netlist $results_dir/1_synth.v
