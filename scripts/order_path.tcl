source flow/libraries.tcl
read_db $::env(ORDER_DB)
if {[info exists ::env(ORDER_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ORDER_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ORDER_SPEF)
} else {
  estimate_parasitics -placement
}

# CTRL TO ORDER SAMPLE
# The order bits are the only signals from the configuration registers into the input stage.
set from [get_cells u_regs/*]
set to [get_cells u_input/*]
set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 4]
if {![llength $paths]} {
  puts "ORDER no timed path from u_regs to u_input"
  exit 1
}

# The path ends are read before report_checks, which frees them (a segmentation fault in run r22's placement).
set worst [lindex $paths 0]
set summary [format "ORDER worst slack %.1f ps from %s to %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_checks -from $from -to $to -path_delay max -corner slow -fields {slew cap fanout} -digits 1
puts $summary
