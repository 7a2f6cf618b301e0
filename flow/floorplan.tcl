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

# Macro and partition pins are small squares on M4 and M5, drawn on the
# kit's 48 nm track grid of those layers. An origin off that grid leaves
# them between tracks, where the router finds no way in (DRT-0073), so every
# origin is moved to the nearest grid point that keeps it inside its bounds.
set track_grid 0.048

proc on_track_grid {value size low high} {
  set grid $::track_grid
  set snapped [expr {round($value / $grid) * $grid}]
  if {$snapped < $low - 1e-6} {
    set snapped [expr {$snapped + $grid}]
  }
  if {$snapped + $size > $high + 1e-6} {
    set snapped [expr {$snapped - $grid}]
  }
  return [format %.3f $snapped]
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
    set x [on_track_grid $x $width $core_llx $core_urx]
    set y [on_track_grid $y $height $core_lly $core_ury]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-60s %-8s %9.3f %9.3f" [$inst getName] $orient $x $y]
  }
}

# A pin that an M5 track crosses or nearly touches is entered by a via, and
# neighbouring pins then crowd each other's cuts (V4 and V5 shorts, M4
# spacing). Each memory moves by a few nm so that its pins lie midway
# between two M5 tracks, and the router leaves them on M4.
set m5_track_offset 0.012

proc pin_box {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getBBox]
    }
  }
  error "floorplan: [$inst getName] has no signal pin"
}

proc clear_of_m5_tracks {inst} {
  global dbu track_grid m5_track_offset core_llx core_urx
  set box    [pin_box $inst]
  set left   [expr {double([$box xMin]) / $dbu}]
  set right  [expr {double([$box xMax]) / $dbu}]
  set track  [expr {$m5_track_offset + ceil(($left - $m5_track_offset) / $track_grid - 1e-9) * $track_grid}]
  set room   [expr {($track_grid - ($right - $left)) / 2}]
  if {abs($track - $right - $room) < 0.0015} {
    return
  }
  set shifts [list [expr {$track + $room - $left}] [expr {$track - $track_grid + $room - $left}]]
  set shifts [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : 1}}}} $shifts]
  set macro  [$inst getBBox]
  foreach shift $shifts {
    set x [expr {round(([$macro xMin] / double($dbu) + $shift) * 1000) / 1000.0}]
    set width [expr {double([$macro xMax] - [$macro xMin]) / $dbu}]
    if {$x >= $core_llx - 1e-6 && $x + $width <= $core_urx + 1e-6} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($x * $dbu)}] [$macro yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: no place clear of M5 tracks for [$inst getName]"
}

# A strip beside a memory's pin edge is kept free of logic by global
# placement, since every pin's net starts there. The blockage is soft, since
# fixed end caps lie under it, and holds no density: a DEF blockage may be
# soft or partial but not both.
proc thin_pin_edge {inst} {
  global dbu block macro_halo pin_edge_strip
  if {$pin_edge_strip == 0} {
    return
  }
  set depth $pin_edge_strip
  set macro [$inst getBBox]
  set pin   [pin_box $inst]
  set halo  [expr {round($macro_halo * $dbu)}]
  set reach [expr {round($depth * $dbu)}]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x1 [expr {[$macro xMin] - $halo - $reach}]
    set x2 [expr {[$macro xMin] - $halo}]
  } else {
    set x1 [expr {[$macro xMax] + $halo}]
    set x2 [expr {[$macro xMax] + $halo + $reach}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$macro yMin] $x2 [$macro yMax]]
  $blockage setSoft
  puts [format "floorplan: soft placement blockage over %.3f to %.3f um beside %s" \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [$inst getName]]
}

foreach {master places} $macro_rows {
  foreach inst [instances_of $master] {
    clear_of_m5_tracks $inst
    thin_pin_edge $inst
    set box [$inst getBBox]
    puts [format "macro %-60s at %9.3f %9.3f" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

foreach {name x y} $block_places {
  set inst [$block findInst $name]
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [on_track_grid $x $width $core_llx $core_urx]
  set y [on_track_grid $y $height $core_lly $core_ury]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "block %-60s %9.3f %9.3f" $name $x $y]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lassign $pin_layers horizontal_layer vertical_layer

foreach {name x y} $fixed_pins {
  set layer [expr {$y == 0 || $y == $die_height ? $vertical_layer : $horizontal_layer}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Ports held at the places of an earlier release
set held_pins {}
if {[info exists released_pins]} {
  foreach {name layer x y} $released_pins {
    if {[llength [get_ports -quiet $name]] != 1} {
      error "floorplan: released port $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend held_pins $name
  }
}

set claimed {}
set free    {}
foreach {side patterns range} $pin_regions {
  set names {}
  set matched 0
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      incr matched
      if {$name ni $claimed && [lsearch -exact $fixed_pins $name] < 0} {
        lappend claimed $name
        if {$name ni $held_pins} {
          lappend names $name
        }
      }
    }
  }
  if {$matched == 0} {
    error "floorplan: no port matches $patterns"
  }
  if {$names ne {}} {
    set span [expr {$range eq "*" ? "*" : "[lindex $range 0]-[lindex $range 1]"}]
    set_io_pin_constraint -pin_names $names -region $side:$span
    lappend free {*}$names
  }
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

if {$free ne {}} {
  place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer {*}$excludes
}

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
