source flow/libraries.tcl
read_db $::env(GAP_DB)

# ECO TIMING SETUP
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(GAP_SPEF)
}

# PINS ABOVE THE FLOOR
# The floor stands in for the slew limit, so that pins well short of 320 ps are listed as well.
set_max_transition $::env(GAP_FLOOR) [current_design]
report_check_types -max_slew -violators -digits 4 -no_line_splits > $::env(GAP_OUT).rpt
set handle [open $::env(GAP_OUT).rpt]
set report [read $handle]
close $handle

set out [open $::env(GAP_OUT) w]
set nets [dict create]
set pins 0
foreach line [split $report \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} continue
  lassign $line name limit slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $out "pin\t$name\t$slew\t$net"
  incr pins
  dict set nets $net 1
}

# NETS OF THOSE PINS
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [dict keys $nets] {
  report_net -digits 5 $name > $::env(GAP_OUT).net
  set handle [open $::env(GAP_OUT).net]
  set text [read $handle]
  close $handle
  set cap ""
  set wire_cap ""
  regexp {Total capacitance:\s+[0-9.e+]+-([0-9.e+]+)} $text -> cap
  regexp {Wire capacitance:\s+[0-9.e+]+-([0-9.e+]+)} $text -> wire_cap
  set dbnet [sta::sta_to_db_net [get_nets $name]]
  set length 0
  if {[$dbnet getWire] ne "NULL"} {
    foreach {count layer_length} [drt::route_layer_lengths [$dbnet getWire]] {
      set length [expr {$length + $layer_length / double($units)}]
    }
  }
  set driver ""
  set fanout 0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    } else {
      incr fanout
    }
  }
  foreach bterm [$dbnet getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    } else {
      incr fanout
    }
  }
  puts $out "net\t$name\t$driver\t$fanout\t$length\t$cap\t$wire_cap"
}
close $out
file delete $::env(GAP_OUT).net
puts "GAP pins $pins nets [dict size $nets]"
