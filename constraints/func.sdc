source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cfg_clk -period 2222 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both clocks come from one source, so their paths are timed, and the 20 ps port skew is added to the base uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 50 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files ship a typical view only, so their delays carry twice the cell derate.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# MODE
# Scan shift has a mode of its own, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE STREAMS
set core_clock [at_mean_arrival clk]

set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tdest s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 500 $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

set stream_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tid m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 450 $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out

# SCAN PORTS
# The stitched netlist gates each chain end with scan_en, so scan_out is 0 here; the ports keep the stream budget.
set_input_delay {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# CONFIG INTERFACE
set config_clock [at_mean_arrival cfg_clk]

set lite_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$config_clock -max 1100 $lite_in
set_input_delay {*}$config_clock -min 0 $lite_in
set_output_delay {*}$config_clock -max 1100 $lite_out
set_output_delay {*}$config_clock -min 0 $lite_out

# RESETS
set_input_delay {*}$core_clock -max 1100 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 1100 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0 [get_ports cfg_rst_n]

# Reset assertion is asynchronous and lands only on the first synchronizer stage, so it gets a bound of two core
# periods from the clock edge, 1100 ps of them outside the block, and no hold check.
set_max_delay -ignore_clock_latency 2222 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
