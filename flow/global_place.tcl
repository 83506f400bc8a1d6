source flow/libraries.tcl
read_db $::env(BUILD)/4_pdn.odb
read_sdc $::env(FLOW_SDC)

# PARASITICS
# Clock nets are estimated on M5, which matches a tree built there better than the platform's average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELL CHOICE
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# REGIONS
source flow/regions.tcl

# GLOBAL PLACEMENT
# The pins are fixed at the macros stage, so the logic is placed towards them in one pass.
set density 0.62
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(BUILD)/5_1_global_place.odb
