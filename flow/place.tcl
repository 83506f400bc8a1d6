source flow/libraries.tcl
read_db $::env(BUILD)/5_1_global_place.odb
read_sdc $::env(FLOW_SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

source flow/groups.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
adopt_buffers
detailed_placement

# TIMING REPAIR
# The margin covers most of the gap between the placement estimate and the extracted layout on the decision
# loops of run r3, so that the later stages start from paths that hold once routed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -max_passes 10
adopt_buffers
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
puts [format "PLACE cells %d slvt %d share %.1f%%" $cells $fast [expr {100.0 * $fast / $cells}]]

global_connect
write_db $::env(BUILD)/5_place.odb
write_def $::env(BUILD)/5_place.def
