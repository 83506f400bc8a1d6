source flow/libraries.tcl
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ENDPOINT CLASSES
# Setup is compared at the slow corner on every register and macro data pin and every output port that has
# less than 200 ps of slack in one of the three readings.
proc endpoint_class {name} {
  if {[regexp {u_level\d/(range_q|low_q|w1_word_q|node_q|w1_probability_q)} $name]} {
    return loop
  }
  if {[regexp {u_level\d/} $name]} {
    return level
  }
  if {[regexp {_in\[\d+\]$|_in$} $name]} {
    return macro
  }
  if {[string first / $name] < 0} {
    return port
  }
  return other
}

set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {clk$} [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
}
foreach port [all_outputs] {
  lappend endpoints $port
}

proc read_slacks {endpoints} {
  set slacks [dict create]
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_max]
    if {$slack ne "" && $slack < 1e10} {
      dict set slacks [get_full_name $endpoint] $slack
    }
  }
  return $slacks
}

# PLACEMENT ESTIMATE
estimate_parasitics -placement
set placement [read_slacks $endpoints]

# GLOBAL ROUTE ESTIMATE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set global [read_slacks $endpoints]

# EXTRACTED
read_spef -corner slow $::env(CORRELATION_SPEF)
set extracted [read_slacks $endpoints]

# GAPS
set classes [dict create]
dict for {name slack} $extracted {
  if {![dict exists $placement $name] || ![dict exists $global $name]} {
    continue
  }
  set near [dict get $placement $name]
  set routed [dict get $global $name]
  if {min($slack, $near, $routed) > 200.0} {
    continue
  }
  dict lappend classes [endpoint_class $name] [list $near $routed $slack]
}
puts [format "%-6s %6s %10s %10s %10s %12s %12s %12s %12s" class count place_wns grt_wns spef_wns \
  place_mean grt_mean place_worst grt_worst]
dict for {class rows} $classes {
  set worst {inf inf inf}
  set sum_place 0.0
  set sum_global 0.0
  set gap_place -inf
  set gap_global -inf
  foreach row $rows {
    lassign $row near routed slack
    set worst [list [expr {min([lindex $worst 0], $near)}] [expr {min([lindex $worst 1], $routed)}] \
      [expr {min([lindex $worst 2], $slack)}]]
    set sum_place [expr {$sum_place + $near - $slack}]
    set sum_global [expr {$sum_global + $routed - $slack}]
    set gap_place [expr {max($gap_place, $near - $slack)}]
    set gap_global [expr {max($gap_global, $routed - $slack)}]
  }
  set count [llength $rows]
  puts [format "%-6s %6d %10.1f %10.1f %10.1f %12.1f %12.1f %12.1f %12.1f" $class $count {*}$worst \
    [expr {$sum_place / $count}] [expr {$sum_global / $count}] $gap_place $gap_global]
}
puts "CORRELATION done"
