# ============================================================================
# picture.tcl    Layout picture of a stage from its DEF
# ============================================================================

set level       $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set stage       $::env(STAGE)
set platform    $::env(FLOW_HOME)/platforms/asap7
set flow_dir    [file dirname [info script]]

source $flow_dir/$level.tcl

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
read_def $results_dir/$stage.def

# Supply wires would hide the cells, so they are left out
set options {}
foreach {control value} {
  {Nets/Power}  false
  {Nets/Ground} false
} {
  lappend options -display_option [list $control $value]
}

# The longer side of the die spans a set number of pixels, but a pixel is
# never over 0.25 um, beyond which the viewer leaves standard cells out
set pixels     [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1600}]
set resolution [expr {min(0.25, max($die_width, $die_height) / double($pixels))}]

save_image {*}$options -resolution $resolution [file normalize $results_dir/$stage.png]
