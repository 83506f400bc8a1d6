source flow/libraries.tcl
set step $::env(ROUTE_STEP)
set reports $::env(BUILD)/reports
file mkdir $reports

if {$step eq "global"} {
  read_db $::env(BUILD)/7_cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(BUILD)/flow.sdc

  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

  # ROUTING LAYERS
  # M8 and M9 belong to the chip grid, so signals and clocks stop at M7.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # GLOBAL ROUTE
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

  # REPAIR ON ROUTED PARASITICS
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

  # Global-route estimates ran up to 33 ps above the extracted setup slack in run r3, so setup repair aims 30 ps
  # past zero. The hold gap was on the clk and cfg_clk paths alone, which the flow SDC covers.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 5
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  check_placement

  # ANTENNAS
  # The ASAP7 technology LEF has no antenna rules, so the check is kept only to show that nothing is found.
  check_antennas -report_file $reports/grt_antennas.log

  # REPORTS
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 2 -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area

  global_connect
  write_db $::env(BUILD)/8_grt.odb
} else {
  read_db $::env(BUILD)/8_grt.odb
  set_routing_layers -signal M2-M7 -clock M4-M7

  # DETAILED ROUTE
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -drc_report_iter_step 10 -verbose 1
  check_antennas -report_file $reports/route_antennas.log
  report_design_area

  write_db $::env(BUILD)/9_route.odb
}
