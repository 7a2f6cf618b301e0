# ============================================================================
# scan_swap.tcl    Every flop becomes its SDFH scan twin
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage 2_2_grid

set db    [ord::get_db]
set block [ord::get_db_block]

# SDFHxN has the pins of DFFHQNxN plus SE and SI. The pin counts differ, so
# the instance is made anew under its own name and rewired pin by pin; SI
# stays open until the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match "*DFF*" $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> size vt]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {$kept ne {}} {
  error "scan_swap: flops without a scan twin: [join $kept {, }]"
}
puts "scan_swap: $swapped flops swapped to SDFH"

global_connect

# Utilization at the start of placement: cells with their scan flops, taps
# and macros over the core
report_design_area

save_stage 2_3_scan
