source flow/libraries.tcl

set reports $::env(BUILD)/reports
set output $::env(BUILD)/9_eco.odb
file mkdir $reports
file delete -force $output $output.tmp

read_db $::env(BUILD)/9_route.odb

# The ECO times the extracted layout as sign-off does, so it takes the mode's own constraints without the flow's
# margins, and like the flow without the ports' driving cell. The scan enable is left free, so that shift paths
# are repaired as well.
set ::clock_tree_built 1
read_sdc $::env(BUILD)/undriven.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [$inst getMaster]
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# REPAIR MASTERS WITH TWINS
# A new cell takes its access points from a placed cell of its master (see PIN ACCESS OF NEW CELLS below). A master
# placed fewer than 20 times may lack one in some orientation and track offset, and a single such cell makes the
# router run pin access over the whole block, so repairs use only masters placed at least that often.
set placed_count [dict create]
foreach inst [$block getInsts] {
  dict incr placed_count [[$inst getMaster] getName]
}
set rare {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {![dict exists $placed_count $name] || [dict get $placed_count $name] < 20} {
    lappend rare $cell
  }
}
set_dont_use $rare
puts "ECO repair masters barred for fewer than 20 placed cells [llength [lsort -unique [lmap cell $rare {get_name $cell}]]]"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %s setup %.2f ps tns %.2f ps hold %.2f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# Each net is known by its pins, their cells and where those stand, so that a net whose pins were added, moved
# or resized shows up as a changed entry.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entry [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# EXTRACTED PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the SPEF of the routed design.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/9_route.spef
}
report_corners before

# SETUP BY VT SWAP
# An LVT cell and its SLVT twin share outline and pins, so swapping masters on the failing paths leaves every wire
# and the extracted parasitics as they are. Each round swaps the LVT gates on the paths still short of the margin.
# Flops keep their flavour, because a faster clock-to-output would shorten the scan and hold paths they start.
proc slvt_swaps {block margin} {
  set db [ord::get_db]
  set swapped 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    set changed 0
    foreach end $ends {
      # The path's pins start with the launch clock; gates count from the start register's output or the port.
      set data 0
      foreach pin [lreverse [[$end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          set data [expr {[get_full_name $pin] ni $clock_ports}]
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
          if {[$iterm isOutputSignal]} {
            set data 1
          }
          continue
        }
        if {!$data || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr changed
        }
      }
    }
    puts "ECO swap round $round paths [llength $ends] swapped $changed"
    incr swapped $changed
    if {$changed == 0} break
  }
  return $swapped
}
set swapped [slvt_swaps $block 5]
puts "ECO cells swapped to SLVT $swapped"
report_corners swapped

# HOLD AND ELECTRICAL CHECK
# Only a hold miss or a slew or load over its limit needs new or resized cells and so new wires. Without one the
# routed database is written as it is.
set hold_worst [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO hold %.2f ps, slew and load misses %d" $hold_worst $electrical]
if {$hold_worst >= 0.0 && $electrical == 0} {
  puts "ECO routing kept"
  global_connect
  write_db $output.tmp
  file rename -force $output.tmp $output
  exit
}

# DESIGN BEFORE THE ECO
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
check_antennas -report_file $reports/eco_antennas_before.log
set antennas_before [ant::antenna_violation_count]

# REPAIR
# The incremental router must be started before the first edit, since the resizer reports its changes to it.
global_route -start_incremental

# Extracted wires load some wide nets more than the estimate did, so slew and load are repaired first.
# The 13 % slew margin covers nets that the router forms again below without a repair. In run r20 two such nets
# (fanout 48 and 86) came back with 12 % more slew at their far pins, and one passed the limit at sign-off.
repair_design -slew_margin 13
puts "ECO slew and load misses after repair [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
set setup_margin 5
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_passes 5
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -max_passes 5
}
repair_timing -hold -hold_margin $hold_margin
report_corners repaired

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked around the legalizer.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells added $added resized $resized"

# CHANGED NETS
# The resizer already removes the wires of the nets it edits. Any other net whose pins changed loses its wires
# here, because the detailed router keeps every net that still has them.
set pins_after [net_pins $block]
set rerouted 0
dict for {name entry} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO nets rerouted $rerouted"

# PIN ENDS ON GCELL LINES
# The incremental router maps a kept wire to each pin that it touches and asks for an access point of that pin
# inside the same routing clip. A wire that ends on its pin exactly on a gcell line, with the access points on the
# far side, stops the router with DRT-1231 (net2233 at far_word_q[25]/SE, 1 um from its access point). Such nets
# are routed again as well.
set step 570  ;# global-route gcell, 0.57 um
set edge 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set hit 0
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE && !$hit} {set op [$decoder next]} {
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$x % $step && $y % $step} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    incr edge
  }
}
puts "ECO nets rerouted for pins on gcell lines $edge"

# The incremental router counts the finished wires as demand and reports congestion that the detailed router
# does not meet, so it is allowed here.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# PIN ACCESS OF NEW CELLS
# The routed database keeps the access points of every cell it was routed with, so pin access is run again only
# if a new or swapped cell has no placed twin, the same master in the same orientation at the same offset to the
# M1-M3 tracks, to take its access points from. The router stops on a cell that has none.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set period_x 1
set period_y 1
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ni {M1 M2 M3}} continue
  foreach axis {x y} coords [list [$grid getGridX] [$grid getGridY]] {
    for {set i 1} {$i < [llength $coords]} {incr i} {
      set step [expr {[lindex $coords $i] - [lindex $coords $i-1]}]
      set period [set period_$axis]
      set period_$axis [expr {$period / [gcd $period $step] * $step}]
    }
  }
}
proc twin_key {inst period_x period_y} {
  lassign [$inst getLocation] x y
  list [[$inst getMaster] getName] [$inst getOrient] [expr {$x % $period_x}] [expr {$y % $period_y}]
}
set twins [dict create]
set orphans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set name [$inst getName]
  set key [twin_key $inst $period_x $period_y]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [$inst getMaster]} {
    if {[$inst getPinAccessIdx] >= 0 && ![dict exists $twins $key]} {
      dict set twins $key $inst
    }
  } else {
    lappend orphans $inst $key
  }
}
set pin_access {-no_pin_access}
foreach {inst key} $orphans {
  if {![dict exists $twins $key]} {
    puts "ECO no placed twin of [$inst getName] ($key), pin access is run again"
    set pin_access {}
    break
  }
}
if {[llength $pin_access]} {
  foreach {inst key} $orphans {
    set twin [dict get $twins $key]
    $inst setPinAccessIdx [$twin getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
      foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
        $iterm setAccessPoint [$point getMPin] $point
      }
    }
  }
  puts "ECO cells given the pin access of a twin [expr {[llength $orphans] / 2}]"
}

# DETAILED ROUTE
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set kept [$net getName] [list [$wire length] [$wire count]]
  }
}
detailed_route {*}$pin_access -output_drc $reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antennas.log
set antennas [ant::antenna_violation_count]
puts "ECO router violations $violations antenna violations $antennas (before $antennas_before)"
if {$violations > 0} {
  error "ECO: $violations detailed-route violations, see $reports/eco_drc.rpt"
}
if {$antennas > $antennas_before} {
  error "ECO: antenna violations rose from $antennas_before to $antennas"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_placement
set rewired 0
dict for {name shape} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape} {
    incr rewired
  }
}
puts "ECO nets kept [dict size $kept], rewired by the router $rewired"

global_connect
write_db $output.tmp

# EXTRACTED CHECK
# ASAP7 has one set of extraction rules, so both corners read the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco.spef
}
report_corners extracted

# The router forms some nets again, so slew and load are checked once more on the extracted wires.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO extracted slew and load misses $electrical"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 > $reports/eco_hold.rpt
report_tns -digits 1

file rename -force $output.tmp $output
