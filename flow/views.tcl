set corner $::env(VIEW_CORNER)
set views $::env(BUILD)/views
set platform $::env(FLOW_HOME)/platforms/asap7
set register_files {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}

# LIBRARIES
# One corner a session: with several loaded, the fast view takes the slow clock-to-output delays. The
# libraries are therefore read here for the one corner rather than through the flow's two-corner set.
set tag [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(BUILD)/final.odb
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
foreach macro $register_files {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner reads the same wires. The func session extracts them,
# and the shift session of the corner reads its SPEF.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/ace_$corner.spef
}

# CONSTRAINTS
# The view's SDC has no set_driving_cell, because write_timing_model would count the clock port's driver into
# every arc. The SPEF is read first, because the port budgets count from the mean clock arrival as the SDC finds
# it, and without wires that mean came out 7 ps early at FF.
set ::clock_tree_built 1
read_spef $views/ace_$corner.spef
read_sdc [dict get [list func $::env(BUILD)/undriven.sdc shift $::env(BUILD)/shift_view.sdc] $mode]

# TIMING
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# VIEWS
set library [expr {$mode eq "func" ? "ace_$corner" : "ace_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name ace $views/$library.lib

# SCAN PORTS
# The shift view exists to time the chains at the block's edge, so the session fails unless every scan_out bit has
# an arc from a clock edge and scan_en and every scan_in bit have setup and hold checks.
if {$mode eq "shift"} {
  set stream [open $views/$library.lib]
  set groups [lrange [split [string map [list "\n    pin(\"" \x01] [read $stream]] \x01] 1 end]
  close $stream
  set pins 0
  set untimed {}
  foreach group $groups {
    set pin [lindex [split $group "\""] 0]
    if {[string match scan_out* $pin]} {
      set arcs {{\w+_edge} "clock arc"}
    } elseif {[string match scan_in* $pin] || $pin eq "scan_en"} {
      set arcs {{setup_\w+} "setup check" {hold_\w+} "hold check"}
    } else {
      continue
    }
    incr pins
    foreach {type arc} $arcs {
      if {![regexp "timing_type : $type;" $group]} {
        lappend untimed "$arc at $pin"
      }
    }
  }
  puts "VIEW shift scan pins $pins, arcs missing [llength $untimed]"
  if {$pins == 0 || [llength $untimed] > 0} {
    puts "VIEW FAIL the shift view has no [join $untimed {, no }]"
    exit 1
  }
}

if {$mode eq "func" && $corner eq "typical"} {
  set lef_file $views/ace.lef
  source flow/abstract.tcl
  write_verilog $views/ace.v
}
