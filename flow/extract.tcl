set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(BUILD)/9_route.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/9_route.spef
