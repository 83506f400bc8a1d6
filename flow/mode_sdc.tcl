source flow/libraries.tcl
set mode $::env(VIEW_MODE)
read_db $::env(BUILD)/final.odb

# MODE CONSTRAINTS
# Each mode's hand-off SDC is written from the final layout with the clock tree built, as sign-off reads it, so
# that it needs none of the project's Tcl.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(BUILD)/views/ace_$mode.sdc
