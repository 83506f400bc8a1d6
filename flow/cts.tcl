source flow/libraries.tcl
read_db $::env(BUILD)/6_scan.odb
read_sdc $::env(BUILD)/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# CLOCK GATES
# ICGx1 from the RTL wrapper gave the lane gate 40 ps and a 70 ps output slew at SS, so every gate takes the x4 master.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well ahead of the flops.
# Their clock pins leave the tree here and join the register tree they came from afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_clocks [list $inst [[$inst findITerm rclk] getNet]]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
puts "CTS macro clock pins disconnected [expr {2 * [llength $macro_clocks]}]"

# TREE
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement

# CLOCK PORTS
# The tree's root buffer stands at the middle of the strip, 137 um from the clk port, and the port's BUFx2 driver
# took 120 ps over that wire at SS. A buffer at the port drives it instead. cfg_clk gets the same buffer at the same
# distance from its port, so that both ports load the chip's drivers alike and any driver delays both clocks equally.
set core [$block getCoreArea]
foreach {port name} {clk clkbuf_port cfg_clk clkbuf_port_cfg} {
  set port_box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$core xMin] + 2 * $dbu) / double($dbu)}]
  set port_y [expr {min([$core yMax] - $dbu, ([$port_box yMin] + [$port_box yMax]) / 2) / double($dbu)}]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_L -location [list $port_x $port_y] -buffer_name $name
}

# MACRO HOOK-UP
# Both clock pins of a register file load 50 fF, ten times a leaf's flops, and on a leaf net they broke the slew
# limit. Each register file gets a BUFx16f of its own beside its pins, fed from the net above the nearest leaf, so
# that it stands at the same depth as the leaf buffers.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry inst root
  set pin [[$inst findITerm rclk] getBBox]
  set best NULL
  set best_driver NULL
  set best_distance inf
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {$distance < $best_distance} {
          set best $net
          set best_driver $driver
          set best_distance $distance
        }
      }
    }
  }
  set feed $root
  if {$best ne "NULL"} {
    set feed $best
    set leaf_buffer [$best_driver getInst]
    if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
      set feed [[$leaf_buffer findITerm A] getNet]
    }
  }
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $feed
  }

  # The buffer goes just outside the macro edge that carries the pins.
  set macro_box [$inst getBBox]
  set side [expr {[$pin xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin xMax] ? -1.5 : 1.5}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu + $side}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]

  # insert_buffer stops with EST-0104 after the odb edits above unless the parasitics are estimated again.
  estimate_parasitics -placement
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == rclk || name == wclk"]
  insert_buffer -net [$feed getName] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clkbuf_macro
  puts [format "CTS %s on %s, nearest leaf driver %.1f um away" [$inst getName] [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(BUILD)/flow.sdc
estimate_parasitics -placement

# CLOCK BALANCE
# cfg_clk is divided from the source of clk and its edges meet every other clk edge, so its small tree is delayed at
# its root until the mean arrivals at the registers agree at both corners.
# A sixth of the clk insertion delay is wire, which hardly changes between corners, and the estimate gives it too much
# load. A chain of BUFx4 alone matched clk at SS on estimated wires and came out 30 ps late at SS and 1 ps at FF after
# routing in run r20. The delay is therefore split between four BUFx12f hops out along the strip and back, which
# load long wires as the clk trunk does, and BUFx4 buffers at the port. The hop length and the buffer count are solved
# for the slow and the fast corner together.
proc mean_arrival {clock property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  expr {$sum / $count}
}

# Late arrivals are the slow corner's and early ones the fast corner's.
proc clock_gaps {} {
  set gaps {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set clk_arrival [mean_arrival clk $property]
    set config_arrival [mean_arrival cfg_clk $property]
    lappend gaps [expr {$clk_arrival - $config_arrival}]
    puts [format "CTS mean arrival %s clk %.1f cfg_clk %.1f ps" [string range $property 8 10] $clk_arrival \
      $config_arrival]
  }
  return $gaps
}

# The buffers go behind the port buffer, which stays the port's only load. Each one is inserted at the port
# buffer's output, so the hops are inserted from the tree back.
set port_box [[$block findBTerm cfg_clk] getBBox]
set delay_x [expr {([$core xMin] + 4 * $dbu) / double($dbu)}]
set delay_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set port_buffer [[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
proc port_load {port_buffer} {
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
}

# The hops run along a row below every macro, so that any hop length has a free spot. On the port's row the register
# files leave only short free spans, and the gap jumped by 30 ps between two rows that the far hops could reach.
set hop_y $delay_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set hop_y [expr {min($hop_y, [[$inst getBBox] yMin] / double($dbu) - 2.0)}]
  }
}
set max_length [expr {([$core xMax] - 10 * $dbu) / double($dbu) - $delay_x}]
puts [format "CTS cfg_clk hops at y %.1f um, at most %.1f um long" $hop_y $max_length]

set hop_length 60.0
set far_hops {}
for {set index 3} {$index >= 0} {incr index -1} {
  set x [expr {$index % 2 == 0 ? $delay_x + $hop_length : $delay_x}]
  set net [[[$port_buffer findITerm Y] getNet] getName]
  insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $hop_y] \
    -buffer_name cfg_clk_delay_hop_$index
  if {$index % 2 == 0} {
    lappend far_hops [port_load $port_buffer]
  }
}

# Legalization moved the far hops up to 8 um off the asked spot, as far as the register file beside the strip, which
# took 11 ps off cfg_clk. They are fixed instead on the nearest rows that reach the spot, and the cells there make way.
proc place_hops {instances x y length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round(($x + $length) * $dbu)}]
  set width [[[lindex $instances 0] getMaster] getWidth]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![string match cfg_clk_delay* [$inst getName]]} {
      lappend fixed [$inst getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] + $dbu > $target || $target + $width + $dbu > [$box xMax]} {
      continue
    }
    set free 1
    foreach other $fixed {
      if {[$other xMin] < $target + $width + $dbu && [$other xMax] > $target - $dbu && [$other yMin] < [$box yMax] \
        && [$other yMax] > [$box yMin]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend rows [list [expr {abs([$box yMin] - $y * $dbu)}] $row]
    }
  }
  set rows [lsort -real -index 0 $rows]
  foreach inst $instances entry [lrange $rows 0 [expr {[llength $instances] - 1}]] {
    set row [lindex $entry 1]
    lassign [$row getOrigin] row_x row_y
    set site [$row getSpacing]
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$row_x + ($target - $row_x) / $site * $site}] $row_y
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  estimate_parasitics -placement
  set sum 0.0
  foreach inst $instances {
    set sum [expr {$sum + [lindex [$inst getLocation] 0] / double($dbu) - $x}]
  }
  expr {$sum / [llength $instances]}
}

proc add_delay_buffers {port_buffer count x y} {
  global delay_buffers
  for {set index 0} {$index < $count} {incr index} {
    set net [[[$port_buffer findITerm Y] getNet] getName]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
      -buffer_name cfg_clk_delay_$delay_buffers
    incr delay_buffers
  }
  detailed_placement
  estimate_parasitics -placement
}

# Steps per BUFx4 and per um of hop come from the first rounds and are refined by secant on the way.
set hop_length [place_hops $far_hops $delay_x $hop_y $hop_length]
set delay_buffers 0
set gaps [clock_gaps]
add_delay_buffers $port_buffer 1 $delay_x $delay_y
set next [clock_gaps]
set buffer_step [lmap before $gaps after $next {expr {$before - $after}}]
set gaps $next
set last_length $hop_length

set probe_length [expr {$max_length > $hop_length + 5.0 ? min(90.0, $max_length) : $hop_length - 20.0}]
set hop_length [place_hops $far_hops $delay_x $hop_y $probe_length]
set next [clock_gaps]
set length_step [lmap before $gaps after $next {expr {($before - $after) / ($hop_length - $last_length)}}]
set gaps $next
for {set round 0} {$round < 10} {incr round} {
  lassign $gaps slow_gap fast_gap
  if {abs($slow_gap) < 3.0 && abs($fast_gap) < 3.0} {
    break
  }
  lassign $buffer_step slow_buffer fast_buffer
  lassign $length_step slow_length fast_length
  set determinant [expr {$slow_buffer * $fast_length - $slow_length * $fast_buffer}]
  set count [expr {max(0, round(($slow_gap * $fast_length - $slow_length * $fast_gap) / $determinant))}]
  set slow_rest [expr {$slow_gap - $count * $slow_buffer}]
  set fast_rest [expr {$fast_gap - $count * $fast_buffer}]
  set change [expr {($slow_length * $slow_rest + $fast_length * $fast_rest) / ($slow_length ** 2 + $fast_length ** 2)}]
  set new_length [expr {min($max_length, max(10.0, $hop_length + $change))}]
  if {$count > 0} {
    add_delay_buffers $port_buffer $count $delay_x $delay_y
  }
  set new_length [place_hops $far_hops $delay_x $hop_y $new_length]
  set change [expr {$new_length - $hop_length}]
  set hop_length $new_length
  set next [clock_gaps]
  if {abs($change) > 1.0} {
    set length_step [lmap before $gaps after $next buffer $buffer_step {
      expr {($before - $after - $count * $buffer) / $change}
    }]
  }
  set gaps $next
  puts [format "CTS cfg_clk hop %.1f um, delay buffers %d" $hop_length $delay_buffers]
}
puts [format "CTS cfg_clk delay buffers %d, hops 4 of %.1f um" $delay_buffers $hop_length]

# The balance cells stay where they were measured through the later legalizations.
foreach inst [$block getInsts] {
  if {[string match cfg_clk_delay* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at the fast one in the same pass.
# The setup margin covers most of the gap between the placement estimate and the extracted layout of run r3.
# Hold keeps a small margin, because the clk and cfg_clk paths that needed more get it from the flow SDC.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
clock_gaps
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
puts "CTS clock gates $gates"

global_connect
write_db $::env(BUILD)/7_cts.odb
