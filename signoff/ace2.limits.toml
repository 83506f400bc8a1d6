# Two-lane derivative of ace: LANES = 2, eight register-file macros, 1.8 GB/s.
# Planned size from the two-lane trial synthesis (80,034 cells) plus placement repair.
kind = "block"
kit = "asap7"
cells = 84000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.8
fakeregfile_32x46 = 1.2

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axil_*", "rst_n", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One byte per cycle on each of the two lanes.
[[goal]]
figure = "bench_throughput_mbps"
min = 1800

# A block change costs no cycle on either lane.
[[goal]]
figure = "bench_block_change_loss_cycles"
max = 0

# Outline fixed at the first floorplan: die 308.394 x 80.190 um, core 304.074 x 75.870 um (281 rows, 4.008:1)
# at 53% starting utilization, the die raised to reach the chip's VSS straps at y = 0 and 80 um.
[[goal]]
figure = "die_area_um2"
max = 24731
