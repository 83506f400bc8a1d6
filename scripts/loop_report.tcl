set database [expr {[info exists ::env(LOOP_DB)] ? $::env(LOOP_DB) : "build/ace/5_place.odb"}]
set constraints [expr {[info exists ::env(LOOP_SDC)] ? $::env(LOOP_SDC) : "constraints/func.sdc"}]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

source flow/libraries.tcl
read_db $database
read_sdc $constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# LOOP REGISTERS
# A decision loop starts and ends at its coder state (range_q, low_q) and its probability store: the W1 word
# for levels 4-7 and the node flops for levels 0-3.
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {u_lane(\d)/u_level(\d)/(range_q|low_q|w1_word_q|node_q)\\?[\[_.]} $name -> lane level]} {
    dict lappend registers "$lane $level" [get_cells $name]
  }
}

# WORST SLACK
# A lane counts as built when any of its cells exists, and every level of a built lane must show its loop, with a
# slack of zero or more.
set lanes {}
foreach lane {0 1} {
  if {[llength [get_cells -quiet -hierarchical "*u_lane$lane/*"]] > 0} {
    lappend lanes $lane
  }
}
if {[llength $lanes] == 0} {
  puts "LOOP no lane found"
  exit 1
}
set missing 0
set negative 0
foreach lane $lanes {
  foreach level {0 1 2 3 4 5 6 7} {
    set paths {}
    if {[dict exists $registers "$lane $level"]} {
      set cells [dict get $registers "$lane $level"]
      set paths [find_timing_paths -path_delay max -from $cells -to $cells -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "LOOP lane $lane level $level slack_ns none"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    puts [format "LOOP lane %d level %d slack_ns %.3f" $lane $level $slack]
    if {$slack < 0} {
      incr negative
    }

    # A loop must be timed in one period, so a path under set_max_delay or a multicycle window counts as missing.
    set period [expr {[get_property [$path target_clk] period] * 1e-12}]
    set window [expr {[$path data_required_time] - [$path target_clk_delay]}]
    if {[$path is_path_delay] || $window > 1.5 * $period} {
      puts [format "LOOP lane %d level %d is timed over %.3f ns, not one period" $lane $level [expr {$window * 1e9}]]
      incr missing
    }
  }
}
set loops [expr {8 * [llength $lanes]}]
puts "LOOP lanes [llength $lanes] loops $loops"
if {$missing > 0} {
  puts "LOOP no single-period path found for $missing loops"
}
if {$negative > 0} {
  puts "LOOP negative slack on $negative of $loops loops"
}
if {$missing > 0 || $negative > 0} {
  exit 1
}
puts "LOOP PASS every loop met in one period"
