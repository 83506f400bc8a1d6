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
# ASAP7 has one set of extraction rules, so every corner reads the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ace_$corner.spef

# CONSTRAINTS
# The view's SDC has no set_driving_cell, because write_timing_model would count the clock port's driver into
# every arc. The SPEF is read first, because the port budgets count from the mean clock arrival as the SDC finds
# it, and without wires that mean came out 7 ps early at FF.
set ::clock_tree_built 1
read_spef $views/ace_$corner.spef
read_sdc $::env(BUILD)/undriven.sdc

# TIMING
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# VIEWS
write_timing_model -library_name ace_$corner -cell_name ace $views/ace_$corner.lib
if {$corner eq "typical"} {
  set lef_file $views/ace.lef
  source flow/abstract.tcl
  write_verilog $views/ace.v
}
