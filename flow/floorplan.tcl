# ============================================================================
# floorplan.tcl    Die, macros, pins, tracks and taps
# ============================================================================

source [file dirname [info script]]/common.tcl

read_verilog $results_dir/1_synth.v
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

set site_width 0.054
set row_height 0.270

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl
set_wires

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# A place is a corner of the core, or an x in um and a y in um or an edge
# (north, south); x snaps down to sites and y down to rows
proc macro_origin {place width height} {
  global core_llx core_lly core_urx core_ury site_width row_height
  switch -- [lindex $place 0] {
    north_west { set x $core_llx; set y [expr {$core_ury - $height}] }
    north_east { set x [expr {$core_urx - $width}]; set y [expr {$core_ury - $height}] }
    south_west { set x $core_llx; set y $core_lly }
    south_east { set x [expr {$core_urx - $width}]; set y $core_lly }
    default    {
      lassign $place x y
      switch -- $y {
        north { set y [expr {$core_ury - $height}] }
        south { set y $core_lly }
      }
    }
  }
  return [list [snap_down $x $core_llx $site_width] [snap_down $y $core_lly $row_height]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

foreach {master places} $macro_rows {
  set instances [instances_of $master]
  if {[llength $instances] != [llength $places]} {
    error "floorplan: [llength $instances] instances of $master, [llength $places] places"
  }
  foreach inst $instances place $places {
    set orient [lindex $place end]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    lassign [macro_origin [lrange $place 0 end-1] $width $height] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-60s %-8s %9.3f %9.3f" [$inst getName] $orient $x $y]
  }
}

foreach {name x y} $block_places {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lassign $pin_layers horizontal_layer vertical_layer

foreach {name x y} $fixed_pins {
  set layer [expr {$y == 0 || $y == $die_height ? $vertical_layer : $horizontal_layer}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set claimed {}
foreach {side patterns range} $pin_regions {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $claimed && [lsearch -exact $fixed_pins $name] < 0} {
        lappend names $name
        lappend claimed $name
      }
    }
  }
  if {$names eq {}} {
    error "floorplan: no port matches $patterns"
  }
  set span [expr {$range eq "*" ? "*" : "[lindex $range 0]-[lindex $range 1]"}]
  set_io_pin_constraint -pin_names $names -region $side:$span
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $claimed && [lsearch -exact $fixed_pins $name] < 0 && $name ni {VDD VSS}} {
    error "floorplan: port $name has no side"
  }
}

set excludes {}
foreach {side range} $pin_keepouts {
  lappend excludes -exclude $side:[join $range -]
}

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer {*}$excludes

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

# Rows are cut around every macro, which keeps the halo free of cells
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

save_stage 2_1_floorplan
