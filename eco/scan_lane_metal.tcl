# ============================================================================
# scan_lane_metal.tcl    Overlong page fix on the lane's spare cells
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/finish.tcl

read_db $::env(METAL_BASE)
set_wires
read_built_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Points of the change
# ----------------------------------------------------------------------------

# Each buffer's error flag is an enabled register. In the release 1.3
# netlist the beat_awaiting signal (a beat of a page that ended by count and
# awaits tlast) reaches both flags' cones through two cells only: the
# flags' enable (_2462_, which feeds nothing else) and the next value
# (_0793_ = beat_awaiting & beat_valid | beat_last & beat_write, which the
# tlast_seen flags share). The fix takes beat_awaiting out of both:
#   - the enable's beat_awaiting input is tied low;
#   - the flags read a copy of the next value without that term,
#     beat_last & beat_write, made from spares: into error[1]'s load term
#     directly, and into error[0]'s ANDed with buffer 0's select.
# With beat_awaiting gone from their cones, the flags' next state equals the
# changed RTL's in every state, and no other register's logic changes. The
# inputs changed are early; the late enable path of the flags keeps its
# cells.
#
# The cells and nets are those of the release 1.3 lane, found by simulating
# the flags' next state against the changed RTL's synthesis with inputs of
# their cones replaced; the script stops if the base differs.
set expected {
  u_page_buffer/_2462_ AO21x1_ASAP7_75t_L
  u_page_buffer/_2463_ AO33x2_ASAP7_75t_R
  u_page_buffer/_2464_ AO32x1_ASAP7_75t_R
  u_page_buffer/_1803_ AO33x2_ASAP7_75t_R
  u_page_buffer/_1804_ AO32x1_ASAP7_75t_R
  _1704_               AND2x2_ASAP7_75t_R
  rebuffer106          INVx1_ASAP7_75t_L
}
set expected_pins {
  u_page_buffer/_2462_ A1 u_page_buffer/_0792_
  u_page_buffer/_2464_ A2 u_page_buffer/_0793_
  u_page_buffer/_1804_ B1 u_page_buffer/_0791_
  _1704_               A  _1364_
  _1704_               B  _1367_
  u_page_buffer/_2463_ B3 u_page_buffer/_1448_
  rebuffer106          Y  net106
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {name} {
  foreach inst [$::block getInsts] {
    if {[plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "metal: no cell $name"
}

proc pin_net {cell pin} {
  set net [[[find_inst $cell] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: $cell/$pin is open"
  }
  return $net
}

foreach {cell master} $expected {
  set found [[[find_inst $cell] getMaster] getName]
  if {$found ne $master} {
    error "metal: $cell is $found, not $master"
  }
}
foreach {cell pin net} $expected_pins {
  set found [plain [[pin_net $cell $pin] getName]]
  if {$found ne $net} {
    error "metal: $cell/$pin is on $found, not $net"
  }
}

# The flags' register names lead to the cells that drive their D pins
foreach {cell register} {u_page_buffer/_2465_ {u_page_buffer/error[1]$} u_page_buffer/_2463_ {u_page_buffer/error[0]$}} {
  set flop ""
  foreach iterm [[pin_net $cell Y] getITerms] {
    if {[string first $register [plain [[$iterm getInst] getName]]] == 0 && [[$iterm getMTerm] getName] eq "D"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "metal: $cell does not drive the D pin of $register*"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The free spare of a kind nearest to a cell, within the plan's reach
set used {}
set spare_reach 30.0
proc take_spare {kind near} {
  lassign [centre $near] target_x target_y
  set best ""
  set best_d 1e30
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match [expr {$kind eq "tie" ? "spare_g*_tie*" : "spare_g*_${kind}_*"}] $name] || $name in $::used} {
      continue
    }
    lassign [centre $inst] x y
    set d [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$d < $best_d} {
      set best $inst
      set best_d $d
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $kind"
  }
  if {$best_d / $::dbu > $::spare_reach} {
    error [format "metal: the nearest free spare %s is %.1f um from %s, beyond %.0f um" \
             $kind [expr {$best_d / $::dbu}] [$near getName] $::spare_reach]
  }
  lappend ::used [$best getName]
  puts [format "metal: %s, %.1f um from %s" [$best getName] [expr {$best_d / $::dbu}] [$near getName]]
  return $best
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set touched {}
set lost {}
set new_nets {}

# A pin leaves its net, a spare's tie net or nothing, and joins another
proc wire {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend ::touched [$old getName]
    lappend ::lost [$old getName]
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::touched [$net getName]
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc new_net {name} {
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

global_route -start_incremental

set enable  [find_inst u_page_buffer/_2462_]
set load_1  [find_inst u_page_buffer/_2464_]
set load_0  [find_inst u_page_buffer/_2463_]

# The enable's beat_awaiting input goes to the tie net of the nearest group
set tie [take_spare tie $enable]
set tie_net [[$tie findITerm L] getNet]
wire $enable A1 $tie_net
puts "metal: [$enable getName]/A1 tied low by [$tie getName]"

# write_last = beat_last & beat_write, where beat_write is beat_valid and
# the beat buffer's filling flag (_1704_'s inputs, which stay on M1 to M4)
set last_gate [take_spare nand2 $load_1]
set last_valid_n [new_net metal_last_valid_n]
wire $last_gate A [pin_net u_page_buffer/_1804_ B1]
wire $last_gate B [pin_net _1704_ A]
wire $last_gate Y $last_valid_n

set filling_inv [take_spare inv $load_1]
set filling_n [new_net metal_filling_n]
wire $filling_inv A [pin_net _1704_ B]
wire $filling_inv Y $filling_n

set write_gate [take_spare nor2 $load_1]
set write_last [new_net metal_write_last]
wire $write_gate A $last_valid_n
wire $write_gate B $filling_n
wire $write_gate Y $write_last
wire $load_1 A2 $write_last
puts "metal: [$load_1 getName]/A2 reads beat_last & beat_write"

# write_last_0 = write_last & beat_buffer == 0, from the buffer select's
# true polarity
set write_inv [take_spare inv $load_0]
set write_last_n [new_net metal_write_last_n]
wire $write_inv A $write_last
wire $write_inv Y $write_last_n

set select_gate [take_spare nor2 $load_0]
set write_last_0 [new_net metal_write_last_0]
wire $select_gate A $write_last_n
wire $select_gate B [pin_net rebuffer106 Y]
wire $select_gate Y $write_last_0
wire $load_0 B3 $write_last_0
puts "metal: [$load_0 getName]/B3 reads beat_last & beat_write & beat_buffer == 0"

set touched [lsort -unique $touched]
puts "metal: [llength [lsearch -all -inline -not $used *_tie*]] spare gates and [llength [lsearch -all -inline $used *_tie*]] spare tie cell, [llength $touched] nets touched"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Layers of a net's wires
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}
# METAL_FROZEN_LAYERS stands in for them only in make metal-test
set frozen_layers {V4 M5 V5 M6}
if {[info exists ::env(METAL_FROZEN_LAYERS)]} {
  set frozen_layers $::env(METAL_FROZEN_LAYERS)
}

# Every touched net keeps to M2 to M4, and none may have a base wire on a
# frozen layer, since the range would then route it anew
foreach name $touched {
  set high [lmap layer [wire_layers [$block findNet $name]] {expr {$layer in $frozen_layers ? $layer : [continue]}}]
  if {$high ne {}} {
    error "metal: $name has base wires on $high"
  }
}

# Only the touched nets are routed, on M2 to M4, so that M5, M6 and their
# vias keep the base's masks. Nets that gained a pin keep their wires and
# get a branch. A net that lost a pin gives up its wires, which would
# otherwise still reach that pin, and is routed anew.
set lost [lsort -unique $lost]
foreach name $lost {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $new_nets] new nets, [llength $lost] nets that lost a pin routed anew"
set ::metal_nets $touched
set ::metal_layers M2-M4
tool_hook metal_layers

# Global routing of the touched nets keeps to M2 to M4, so that their guides
# never reach M5; the nets that are not touched keep their routes
set_routing_layers -signal M2-M4 -clock $clock_layers

global_route -end_incremental
detailed_route \
  -output_drc           [reports_dir]/metal_drc.rpt \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -verbose              1

# No touched net may have gained a wire on a frozen layer
foreach name $touched {
  set high [lmap layer [wire_layers [$block findNet $name]] {expr {$layer in $frozen_layers ? $layer : [continue]}}]
  if {$high ne {}} {
    error "metal: $name was routed on $high"
  }
}
puts "metal: the [llength $touched] touched nets have no wire on [join $frozen_layers {, }]"

set antennas [check_antennas -report_file [reports_dir]/metal_antenna.txt]
puts "metal: antenna violations $antennas"
if {$antennas > 0} {
  error "metal: antenna violations after routing"
}
tool_hook final_report

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

extract_routed
write_timing_reports final
stage_figures final

save_stage final
write_verilog $results_dir/final.v
