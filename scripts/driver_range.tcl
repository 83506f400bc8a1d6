# Worst func-mode hold of the final design at one corner, with one choice of driving cells on the inputs.
# scripts/driver_range.sh writes the SDC of each choice and starts one session per choice and corner, because a
# session with several corners mixes their delays. Environment: DR_DB, DR_SPEF, DR_SDC, DR_CORNER, DR_NAME.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $::env(DR_CORNER)]

read_db $::env(DR_DB)
source $platform/liberty_suppressions.tcl
define_corners $::env(DR_CORNER)
# RVT buffers are read for the driving cells only; the design has LVT and SLVT cells.
foreach lib [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${tag}_nldm_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*] \
    [glob $platform/lib/NLDM/fakeregfile_{32x46,64x64,128x64}.lib]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_spef $::env(DR_SPEF)
read_sdc $::env(DR_SDC)

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -sort_by_slack {*}$args]
  if {[llength $paths] == 0} { return "none" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk}} { lappend data_inputs $port }
}
puts [format "DRIVER %s %s all %s inputs %s clk_to_cfg_clk %s cfg_clk_to_clk %s" \
  $::env(DR_NAME) $::env(DR_CORNER) \
  [worst_hold] \
  [worst_hold -from $data_inputs] \
  [worst_hold -from [all_registers -clock clk -clock_pins] -to [all_registers -clock cfg_clk -data_pins]] \
  [worst_hold -from [all_registers -clock cfg_clk -clock_pins] -to [all_registers -clock clk -data_pins]]]
