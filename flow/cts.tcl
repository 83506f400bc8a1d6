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
# cfg_clk is divided from the source of clk and its edges meet every other clk edge, so its small tree gets
# delay buffers at its root until the mean arrivals at the registers agree within half a buffer.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# The delay buffers go behind the port buffer, which stays the port's only load.
set port_box [[$block findBTerm cfg_clk] getBBox]
set delay_x [expr {([$core xMin] + 4 * $dbu) / double($dbu)}]
set delay_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set port_buffer [[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
set delay_buffers 0
set step_delay 0.0
for {set round 0} {$round < 10} {incr round} {
  set clk_arrival [mean_arrival clk]
  set config_arrival [mean_arrival cfg_clk]
  set gap [expr {$clk_arrival - $config_arrival}]
  puts [format "CTS mean arrival clk %.1f cfg_clk %.1f ps" $clk_arrival $config_arrival]
  if {$round > 0} {
    set step_delay [expr {($config_arrival - $last_arrival) / $added}]
  }
  if {$gap < max(5.0, $step_delay / 2)} {
    break
  }
  set added [expr {$step_delay > 0 ? max(1, int(0.8 * $gap / $step_delay)) : 1}]
  for {set index 0} {$index < $added} {incr index} {
    set net [[[$port_buffer findITerm Y] getNet] getName]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -location [list $delay_x $delay_y] \
      -buffer_name cfg_clk_delay_$delay_buffers
    incr delay_buffers
  }
  set last_arrival $config_arrival
  estimate_parasitics -placement
}
puts "CTS cfg_clk delay buffers $delay_buffers"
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
