set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/ace/7_cts.odb"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# ROUTED DESIGN
# With CLOCK_CORNER the design is timed at that one corner, because a session with several corners mixes their
# delays. Wires come from CLOCK_SPEF when it is given and from the placement estimate otherwise.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set platform $::env(FLOW_HOME)/platforms/asap7
  set nldm $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $nldm/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${stamp}.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $constraints
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  proc add_delay {name part delay} {
    upvar $name delays
    if {![dict exists $delays $part]} {
      dict set delays $part 0.0
    }
    dict set delays $part [expr {[dict get $delays $part] + $delay}]
  }

  # Path from the port to a clock pin, as a dict of delays (port arrival, wires, cells by master) and a stage count.
  # Each driver is walked once and its path kept.
  proc clock_path {pin edge} {
    global known_paths
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -of_objects $net]
      set start [get_property [sta::find_pin [get_full_name $port]] arrival_max_$edge]
      set path [dict create port $start wire 0.0 stages 0]
    } else {
      set key "[get_full_name $driver] $edge"
      if {![info exists known_paths($key)]} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set input [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
        set input_edge $edge
        if {[string match INV* $master]} {
          set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set path [clock_path $input $input_edge]
        set delay [expr {[get_property $driver arrival_max_$edge] - [get_property $input arrival_max_$input_edge]}]
        add_delay path cell:$master $delay
        dict incr path stages
        set known_paths($key) $path
      }
      set path $known_paths($key)
      set start [get_property $driver arrival_max_$edge]
    }
    dict set path wire [expr {[dict get $path wire] + [get_property $pin arrival_max_$edge] - $start}]
    return $path
  }

  # TREES
  foreach clock {clk cfg_clk} {
    set totals [dict create]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
      dict for {part delay} [clock_path $pin rise] {
        add_delay totals $part $delay
      }
    }
    set count [llength $arrivals]
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts [format "CLOCK %s %s sinks %d arrival_ps min %.1f mean %.1f max %.1f" $clock $corner $count \
      [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end]]
    set cells 0.0
    dict for {part delay} $totals {
      if {[string match cell:* $part]} {
        set cells [expr {$cells + $delay}]
      }
    }
    puts [format "CLOCK %s %s mean_ps port %.1f cells %.1f wires %.1f stages %.2f" $clock $corner \
      [expr {[dict get $totals port] / $count}] [expr {$cells / $count}] [expr {[dict get $totals wire] / $count}] \
      [expr {[dict get $totals stages] / double($count)}]]
    dict for {part delay} $totals {
      if {[string match cell:* $part]} {
        puts [format "CLOCK %s %s mean_ps %s %.1f" $clock $corner [string range $part 5 end] [expr {$delay / $count}]]
      }
    }
  }

  # CROSSINGS
  set missing 0
  foreach {from to} {clk cfg_clk cfg_clk clk} {
    foreach {check delay} {setup max hold min} {
      set launch [all_registers -clock $from]
      set capture [all_registers -clock $to]
      set path [find_timing_paths -from $launch -to $capture -path_delay $delay]
      if {[llength $path] == 0} {
        puts "CLOCK crossing $from to $to $corner $check no path"
        incr missing
        continue
      }
      puts [format "CLOCK crossing %s to %s %s %s slack_ps %.1f from %s to %s" $from $to $corner $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      report_checks -from $launch -to $capture -path_delay $delay -format full_clock_expanded \
        -digits 1
    }
  }
  exit [expr {$missing > 0}]
}

source flow/libraries.tcl

# TYPICAL CORNER
# The specification's clock slew limit is set at the typical corner, which the flow itself never loads.
define_scene typical -mode default -liberty {}
set nldm $platform/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty -corner typical $nldm/asap7sc7p5t_${group}_${flavor}_TT_nldm_${stamp}.lib.gz
  }
  read_liberty -corner typical $nldm/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
read_liberty -corner typical $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach macro $register_files {
  read_liberty -corner typical $nldm/$macro.lib
}

read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ARRIVALS AT THE SINKS
# Late arrivals are taken at the slow corner and early ones at the fast corner, each with its derate.
set failed 0
foreach clock {clk cfg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "CLOCK $clock has no sinks"
    incr failed
    continue
  }
  foreach {label property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    set macro_arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      lappend arrivals $arrival
      if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_arrivals [format "%s %.1f" [get_full_name $pin] $arrival]
      }
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts [format "CLOCK %s %s sinks %d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f" $clock $label \
      [llength $arrivals] $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
    foreach line $macro_arrivals {
      puts "CLOCK $clock $label macro $line"
    }
  }
}

# SLEW AT THE SINKS
# A pin's slew property is the worst over all corners, so each corner is read from the timing vertex.
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

foreach clock {clk cfg_clk} {
  foreach scene {slow typical fast} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [pin_slew $pin $scene]
      if {$slew > 60.0} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "CLOCK %s %s slew_ps max %.1f at %s, %d pins over 60" $clock $scene $worst $worst_pin $over]
  }
}

# TOOL SKEW
# report_clock_skew pairs launch and capture registers on timed paths, so it reads lower than the spread above.
foreach scene {slow fast} {
  report_clock_skew -setup -scene $scene -digits 1
  report_clock_skew -hold -scene $scene -digits 1
}

# BUFFERS
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match cfg_clk_delay* [$inst getName]]} {
    incr buffers
  }
}
puts "CLOCK tree cells $buffers"
if {$failed > 0} {
  exit 1
}
