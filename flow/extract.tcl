# ============================================================================
# extract.tcl    Routed parasitics of a DEF for timing
# ============================================================================

set level       $::env(LEVEL)
set platform    $::env(FLOW_HOME)/platforms/asap7
set flow_dir    [file dirname [info script]]
set def         $::env(EXTRACT_DEF)
set spef        $::env(EXTRACT_SPEF)

source $flow_dir/$level.tcl

# ----------------------------------------------------------------------------
# Layout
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
read_def $def

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, and the extractor takes
# via resistance from the database's cut layers. Ohms per cut as the
# platform's estimates give them, V9 as V8.
foreach {layer ohms} {
  V1  17.2   V2  17.2   V3  17.2
  V4  11.8   V5  11.8
  V6   8.2   V7   8.2
  V8   6.3   V9   6.3
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The rules file holds one model, for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
