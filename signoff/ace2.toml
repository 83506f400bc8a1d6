include = "signoff/ace2.limits.toml"
design = "designs/ace2.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/ace2/1_synth.v"
odb = "build/ace2/final.odb"
gds = "build/ace2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Random initial values in every flop and memory word, as in the project's own random-start runs.
[[extra_bench]]
top = "ace_tb"
files = ["tb/ace_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+verilator+rand+reset+2 +verilator+seed+1 +test=ctrl_order", "+verilator+rand+reset+2 +verilator+seed+2 +test=ctrl_order"]

# The rate bench holds the input busy on blocks of one shape, checks every coded byte and fails on a cycle lost at
# the port, so a TKEEP = 0 TLAST beat that costs a cycle is caught.
# Its second run sends 69,360 bytes per lane in blocks closed by TKEEP = 0 TLAST beats, one kept byte per beat with
# TDEST alternating, so each block ends on its own end token and a byte count that such a token fails to
# restart splits a block.
# Its third run sends 16,384 bytes of 0xFF and then random blocks, and fails on any cycle lost between the first
# and the last accepted beat, so a packer that keeps its settled 0xFF bytes until the flush is caught.
[[extra_bench]]
top = "ace_rate_tb"
files = ["tests/coded_rate/ace_rate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tlast_empty_uniform +max_lost=0", "+case=tlast_late_long +beat_bytes=1",
            "+case=ones_16k_then_random +beat_bytes=2 +max_span_lost=0"]

[[rebuilt]]
committed = "views/ace2.lef"
built = "build/ace2/views/ace.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement, so the RTL has only the scan ports"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous config reset pin, sampled by a two-flop synchronizer on cfg_clk"


[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata", "s_axil_wstrb"]
reason = "the registers use WDATA bits 8, 5:4 and 1:0 with their strobes; other bits are ignored as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one wherever a chain passes from one clock branch to another (cfg_clk to clk, or between the clock gate branches of clk), each open while its launching branch's clock is low"

# Feed points on the M7 straps where the chip's M8 straps cross them (VDD at y = 10 + 20k um, VSS at y = 20k um),
# as flow/pdn.tcl writes them to build/ace2/power_sources.toml.
[power]
sources.VDD = [["M7", 303.860, 10.000], ["M7", 303.860, 30.000], ["M7", 303.860, 50.000], ["M7", 303.860, 70.000], ["M7", 298.460, 10.000], ["M7", 298.460, 30.000], ["M7", 298.460, 50.000], ["M7", 298.460, 70.000], ["M7", 293.060, 10.000], ["M7", 293.060, 30.000], ["M7", 293.060, 50.000], ["M7", 293.060, 70.000], ["M7", 287.660, 10.000], ["M7", 287.660, 30.000], ["M7", 287.660, 50.000], ["M7", 287.660, 70.000], ["M7", 282.260, 10.000], ["M7", 282.260, 30.000], ["M7", 282.260, 50.000], ["M7", 282.260, 70.000], ["M7", 276.860, 10.000], ["M7", 276.860, 30.000], ["M7", 276.860, 50.000], ["M7", 276.860, 70.000], ["M7", 271.460, 10.000], ["M7", 271.460, 30.000], ["M7", 271.460, 50.000], ["M7", 271.460, 70.000], ["M7", 266.060, 10.000], ["M7", 266.060, 30.000], ["M7", 266.060, 50.000], ["M7", 266.060, 70.000], ["M7", 260.660, 10.000], ["M7", 260.660, 30.000], ["M7", 260.660, 50.000], ["M7", 260.660, 70.000], ["M7", 255.260, 10.000], ["M7", 255.260, 30.000], ["M7", 255.260, 50.000], ["M7", 255.260, 70.000], ["M7", 249.860, 10.000], ["M7", 249.860, 30.000], ["M7", 249.860, 50.000], ["M7", 249.860, 70.000], ["M7", 244.460, 10.000], ["M7", 244.460, 30.000], ["M7", 244.460, 50.000], ["M7", 244.460, 70.000], ["M7", 239.060, 10.000], ["M7", 239.060, 30.000], ["M7", 239.060, 50.000], ["M7", 239.060, 70.000], ["M7", 233.660, 10.000], ["M7", 233.660, 30.000], ["M7", 233.660, 50.000], ["M7", 233.660, 70.000], ["M7", 228.260, 10.000], ["M7", 228.260, 30.000], ["M7", 228.260, 50.000], ["M7", 228.260, 70.000], ["M7", 222.860, 10.000], ["M7", 222.860, 30.000], ["M7", 222.860, 50.000], ["M7", 222.860, 70.000], ["M7", 217.460, 10.000], ["M7", 217.460, 30.000], ["M7", 217.460, 50.000], ["M7", 217.460, 70.000], ["M7", 212.060, 10.000], ["M7", 212.060, 30.000], ["M7", 212.060, 50.000], ["M7", 212.060, 70.000], ["M7", 206.660, 10.000], ["M7", 206.660, 30.000], ["M7", 206.660, 50.000], ["M7", 206.660, 70.000], ["M7", 201.260, 10.000], ["M7", 201.260, 30.000], ["M7", 201.260, 50.000], ["M7", 201.260, 70.000], ["M7", 195.860, 10.000], ["M7", 195.860, 30.000], ["M7", 195.860, 50.000], ["M7", 195.860, 70.000], ["M7", 190.460, 10.000], ["M7", 190.460, 30.000], ["M7", 190.460, 50.000], ["M7", 190.460, 70.000], ["M7", 185.060, 10.000], ["M7", 185.060, 30.000], ["M7", 185.060, 50.000], ["M7", 185.060, 70.000], ["M7", 179.660, 10.000], ["M7", 179.660, 30.000], ["M7", 179.660, 50.000], ["M7", 179.660, 70.000], ["M7", 174.260, 10.000], ["M7", 174.260, 30.000], ["M7", 174.260, 50.000], ["M7", 174.260, 70.000], ["M7", 168.860, 10.000], ["M7", 168.860, 30.000], ["M7", 168.860, 50.000], ["M7", 168.860, 70.000], ["M7", 163.460, 10.000], ["M7", 163.460, 30.000], ["M7", 163.460, 50.000], ["M7", 163.460, 70.000], ["M7", 158.060, 10.000], ["M7", 158.060, 30.000], ["M7", 158.060, 50.000], ["M7", 158.060, 70.000], ["M7", 152.660, 10.000], ["M7", 152.660, 30.000], ["M7", 152.660, 50.000], ["M7", 152.660, 70.000], ["M7", 147.260, 10.000], ["M7", 147.260, 30.000], ["M7", 147.260, 50.000], ["M7", 147.260, 70.000], ["M7", 141.860, 10.000], ["M7", 141.860, 30.000], ["M7", 141.860, 50.000], ["M7", 141.860, 70.000], ["M7", 136.460, 10.000], ["M7", 136.460, 30.000], ["M7", 136.460, 50.000], ["M7", 136.460, 70.000], ["M7", 131.060, 10.000], ["M7", 131.060, 30.000], ["M7", 131.060, 50.000], ["M7", 131.060, 70.000], ["M7", 125.660, 10.000], ["M7", 125.660, 30.000], ["M7", 125.660, 50.000], ["M7", 125.660, 70.000], ["M7", 120.260, 10.000], ["M7", 120.260, 30.000], ["M7", 120.260, 50.000], ["M7", 120.260, 70.000], ["M7", 114.860, 10.000], ["M7", 114.860, 30.000], ["M7", 114.860, 50.000], ["M7", 114.860, 70.000], ["M7", 109.460, 10.000], ["M7", 109.460, 30.000], ["M7", 109.460, 50.000], ["M7", 109.460, 70.000], ["M7", 104.060, 10.000], ["M7", 104.060, 30.000], ["M7", 104.060, 50.000], ["M7", 104.060, 70.000], ["M7", 98.660, 10.000], ["M7", 98.660, 30.000], ["M7", 98.660, 50.000], ["M7", 98.660, 70.000], ["M7", 93.260, 10.000], ["M7", 93.260, 30.000], ["M7", 93.260, 50.000], ["M7", 93.260, 70.000], ["M7", 87.860, 10.000], ["M7", 87.860, 30.000], ["M7", 87.860, 50.000], ["M7", 87.860, 70.000], ["M7", 82.460, 10.000], ["M7", 82.460, 30.000], ["M7", 82.460, 50.000], ["M7", 82.460, 70.000], ["M7", 77.060, 10.000], ["M7", 77.060, 30.000], ["M7", 77.060, 50.000], ["M7", 77.060, 70.000], ["M7", 71.660, 10.000], ["M7", 71.660, 30.000], ["M7", 71.660, 50.000], ["M7", 71.660, 70.000], ["M7", 66.260, 10.000], ["M7", 66.260, 30.000], ["M7", 66.260, 50.000], ["M7", 66.260, 70.000], ["M7", 60.860, 10.000], ["M7", 60.860, 30.000], ["M7", 60.860, 50.000], ["M7", 60.860, 70.000], ["M7", 55.460, 10.000], ["M7", 55.460, 30.000], ["M7", 55.460, 50.000], ["M7", 55.460, 70.000], ["M7", 50.060, 10.000], ["M7", 50.060, 30.000], ["M7", 50.060, 50.000], ["M7", 50.060, 70.000], ["M7", 44.660, 10.000], ["M7", 44.660, 30.000], ["M7", 44.660, 50.000], ["M7", 44.660, 70.000], ["M7", 39.260, 10.000], ["M7", 39.260, 30.000], ["M7", 39.260, 50.000], ["M7", 39.260, 70.000], ["M7", 33.860, 10.000], ["M7", 33.860, 30.000], ["M7", 33.860, 50.000], ["M7", 33.860, 70.000], ["M7", 28.460, 10.000], ["M7", 28.460, 30.000], ["M7", 28.460, 50.000], ["M7", 28.460, 70.000], ["M7", 23.060, 10.000], ["M7", 23.060, 30.000], ["M7", 23.060, 50.000], ["M7", 23.060, 70.000], ["M7", 17.660, 10.000], ["M7", 17.660, 30.000], ["M7", 17.660, 50.000], ["M7", 17.660, 70.000], ["M7", 12.260, 10.000], ["M7", 12.260, 30.000], ["M7", 12.260, 50.000], ["M7", 12.260, 70.000], ["M7", 6.860, 10.000], ["M7", 6.860, 30.000], ["M7", 6.860, 50.000], ["M7", 6.860, 70.000]]
sources.VSS = [["M7", 301.160, 0.000], ["M7", 301.160, 20.000], ["M7", 301.160, 40.000], ["M7", 301.160, 60.000], ["M7", 301.160, 80.000], ["M7", 295.760, 0.000], ["M7", 295.760, 20.000], ["M7", 295.760, 40.000], ["M7", 295.760, 60.000], ["M7", 295.760, 80.000], ["M7", 290.360, 0.000], ["M7", 290.360, 20.000], ["M7", 290.360, 40.000], ["M7", 290.360, 60.000], ["M7", 290.360, 80.000], ["M7", 284.960, 0.000], ["M7", 284.960, 20.000], ["M7", 284.960, 40.000], ["M7", 284.960, 60.000], ["M7", 284.960, 80.000], ["M7", 279.560, 0.000], ["M7", 279.560, 20.000], ["M7", 279.560, 40.000], ["M7", 279.560, 60.000], ["M7", 279.560, 80.000], ["M7", 274.160, 0.000], ["M7", 274.160, 20.000], ["M7", 274.160, 40.000], ["M7", 274.160, 60.000], ["M7", 274.160, 80.000], ["M7", 268.760, 0.000], ["M7", 268.760, 20.000], ["M7", 268.760, 40.000], ["M7", 268.760, 60.000], ["M7", 268.760, 80.000], ["M7", 263.360, 0.000], ["M7", 263.360, 20.000], ["M7", 263.360, 40.000], ["M7", 263.360, 60.000], ["M7", 263.360, 80.000], ["M7", 257.960, 0.000], ["M7", 257.960, 20.000], ["M7", 257.960, 40.000], ["M7", 257.960, 60.000], ["M7", 257.960, 80.000], ["M7", 252.560, 0.000], ["M7", 252.560, 20.000], ["M7", 252.560, 40.000], ["M7", 252.560, 60.000], ["M7", 252.560, 80.000], ["M7", 247.160, 0.000], ["M7", 247.160, 20.000], ["M7", 247.160, 40.000], ["M7", 247.160, 60.000], ["M7", 247.160, 80.000], ["M7", 241.760, 0.000], ["M7", 241.760, 20.000], ["M7", 241.760, 40.000], ["M7", 241.760, 60.000], ["M7", 241.760, 80.000], ["M7", 236.360, 0.000], ["M7", 236.360, 20.000], ["M7", 236.360, 40.000], ["M7", 236.360, 60.000], ["M7", 236.360, 80.000], ["M7", 230.960, 0.000], ["M7", 230.960, 20.000], ["M7", 230.960, 40.000], ["M7", 230.960, 60.000], ["M7", 230.960, 80.000], ["M7", 225.560, 0.000], ["M7", 225.560, 20.000], ["M7", 225.560, 40.000], ["M7", 225.560, 60.000], ["M7", 225.560, 80.000], ["M7", 220.160, 0.000], ["M7", 220.160, 20.000], ["M7", 220.160, 40.000], ["M7", 220.160, 60.000], ["M7", 220.160, 80.000], ["M7", 214.760, 0.000], ["M7", 214.760, 20.000], ["M7", 214.760, 40.000], ["M7", 214.760, 60.000], ["M7", 214.760, 80.000], ["M7", 209.360, 0.000], ["M7", 209.360, 20.000], ["M7", 209.360, 40.000], ["M7", 209.360, 60.000], ["M7", 209.360, 80.000], ["M7", 203.960, 0.000], ["M7", 203.960, 20.000], ["M7", 203.960, 40.000], ["M7", 203.960, 60.000], ["M7", 203.960, 80.000], ["M7", 198.560, 0.000], ["M7", 198.560, 20.000], ["M7", 198.560, 40.000], ["M7", 198.560, 60.000], ["M7", 198.560, 80.000], ["M7", 193.160, 0.000], ["M7", 193.160, 20.000], ["M7", 193.160, 40.000], ["M7", 193.160, 60.000], ["M7", 193.160, 80.000], ["M7", 187.760, 0.000], ["M7", 187.760, 20.000], ["M7", 187.760, 40.000], ["M7", 187.760, 60.000], ["M7", 187.760, 80.000], ["M7", 182.360, 0.000], ["M7", 182.360, 20.000], ["M7", 182.360, 40.000], ["M7", 182.360, 60.000], ["M7", 182.360, 80.000], ["M7", 176.960, 0.000], ["M7", 176.960, 20.000], ["M7", 176.960, 40.000], ["M7", 176.960, 60.000], ["M7", 176.960, 80.000], ["M7", 171.560, 0.000], ["M7", 171.560, 20.000], ["M7", 171.560, 40.000], ["M7", 171.560, 60.000], ["M7", 171.560, 80.000], ["M7", 166.160, 0.000], ["M7", 166.160, 20.000], ["M7", 166.160, 40.000], ["M7", 166.160, 60.000], ["M7", 166.160, 80.000], ["M7", 160.760, 0.000], ["M7", 160.760, 20.000], ["M7", 160.760, 40.000], ["M7", 160.760, 60.000], ["M7", 160.760, 80.000], ["M7", 155.360, 0.000], ["M7", 155.360, 20.000], ["M7", 155.360, 40.000], ["M7", 155.360, 60.000], ["M7", 155.360, 80.000], ["M7", 149.960, 0.000], ["M7", 149.960, 20.000], ["M7", 149.960, 40.000], ["M7", 149.960, 60.000], ["M7", 149.960, 80.000], ["M7", 144.560, 0.000], ["M7", 144.560, 20.000], ["M7", 144.560, 40.000], ["M7", 144.560, 60.000], ["M7", 144.560, 80.000], ["M7", 139.160, 0.000], ["M7", 139.160, 20.000], ["M7", 139.160, 40.000], ["M7", 139.160, 60.000], ["M7", 139.160, 80.000], ["M7", 133.760, 0.000], ["M7", 133.760, 20.000], ["M7", 133.760, 40.000], ["M7", 133.760, 60.000], ["M7", 133.760, 80.000], ["M7", 128.360, 0.000], ["M7", 128.360, 20.000], ["M7", 128.360, 40.000], ["M7", 128.360, 60.000], ["M7", 128.360, 80.000], ["M7", 122.960, 0.000], ["M7", 122.960, 20.000], ["M7", 122.960, 40.000], ["M7", 122.960, 60.000], ["M7", 122.960, 80.000], ["M7", 117.560, 0.000], ["M7", 117.560, 20.000], ["M7", 117.560, 40.000], ["M7", 117.560, 60.000], ["M7", 117.560, 80.000], ["M7", 112.160, 0.000], ["M7", 112.160, 20.000], ["M7", 112.160, 40.000], ["M7", 112.160, 60.000], ["M7", 112.160, 80.000], ["M7", 106.760, 0.000], ["M7", 106.760, 20.000], ["M7", 106.760, 40.000], ["M7", 106.760, 60.000], ["M7", 106.760, 80.000], ["M7", 101.360, 0.000], ["M7", 101.360, 20.000], ["M7", 101.360, 40.000], ["M7", 101.360, 60.000], ["M7", 101.360, 80.000], ["M7", 95.960, 0.000], ["M7", 95.960, 20.000], ["M7", 95.960, 40.000], ["M7", 95.960, 60.000], ["M7", 95.960, 80.000], ["M7", 90.560, 0.000], ["M7", 90.560, 20.000], ["M7", 90.560, 40.000], ["M7", 90.560, 60.000], ["M7", 90.560, 80.000], ["M7", 85.160, 0.000], ["M7", 85.160, 20.000], ["M7", 85.160, 40.000], ["M7", 85.160, 60.000], ["M7", 85.160, 80.000], ["M7", 79.760, 0.000], ["M7", 79.760, 20.000], ["M7", 79.760, 40.000], ["M7", 79.760, 60.000], ["M7", 79.760, 80.000], ["M7", 74.360, 0.000], ["M7", 74.360, 20.000], ["M7", 74.360, 40.000], ["M7", 74.360, 60.000], ["M7", 74.360, 80.000], ["M7", 68.960, 0.000], ["M7", 68.960, 20.000], ["M7", 68.960, 40.000], ["M7", 68.960, 60.000], ["M7", 68.960, 80.000], ["M7", 63.560, 0.000], ["M7", 63.560, 20.000], ["M7", 63.560, 40.000], ["M7", 63.560, 60.000], ["M7", 63.560, 80.000], ["M7", 58.160, 0.000], ["M7", 58.160, 20.000], ["M7", 58.160, 40.000], ["M7", 58.160, 60.000], ["M7", 58.160, 80.000], ["M7", 52.760, 0.000], ["M7", 52.760, 20.000], ["M7", 52.760, 40.000], ["M7", 52.760, 60.000], ["M7", 52.760, 80.000], ["M7", 47.360, 0.000], ["M7", 47.360, 20.000], ["M7", 47.360, 40.000], ["M7", 47.360, 60.000], ["M7", 47.360, 80.000], ["M7", 41.960, 0.000], ["M7", 41.960, 20.000], ["M7", 41.960, 40.000], ["M7", 41.960, 60.000], ["M7", 41.960, 80.000], ["M7", 36.560, 0.000], ["M7", 36.560, 20.000], ["M7", 36.560, 40.000], ["M7", 36.560, 60.000], ["M7", 36.560, 80.000], ["M7", 31.160, 0.000], ["M7", 31.160, 20.000], ["M7", 31.160, 40.000], ["M7", 31.160, 60.000], ["M7", 31.160, 80.000], ["M7", 25.760, 0.000], ["M7", 25.760, 20.000], ["M7", 25.760, 40.000], ["M7", 25.760, 60.000], ["M7", 25.760, 80.000], ["M7", 20.360, 0.000], ["M7", 20.360, 20.000], ["M7", 20.360, 40.000], ["M7", 20.360, 60.000], ["M7", 20.360, 80.000], ["M7", 14.960, 0.000], ["M7", 14.960, 20.000], ["M7", 14.960, 40.000], ["M7", 14.960, 60.000], ["M7", 14.960, 80.000], ["M7", 9.560, 0.000], ["M7", 9.560, 20.000], ["M7", 9.560, 40.000], ["M7", 9.560, 60.000], ["M7", 9.560, 80.000], ["M7", 4.160, 0.000], ["M7", 4.160, 20.000], ["M7", 4.160, 40.000], ["M7", 4.160, 60.000], ["M7", 4.160, 80.000]]
