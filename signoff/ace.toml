include = "signoff/ace.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/ace/1_synth.v"
odb = "build/ace/final.odb"
gds = "build/ace/final.gds"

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
# an idle cycle after each beat, so each block ends on its own end token and a byte count that such a token fails to
# restart splits a block.
# Its third run sends 16,384 bytes of 0xFF and then random blocks, and fails on any cycle lost between the first
# and the last accepted beat, so a packer that keeps its settled 0xFF bytes until the flush is caught.
[[extra_bench]]
top = "ace_rate_tb"
files = ["tests/coded_rate/ace_rate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tlast_empty_uniform +max_lost=0", "+case=tlast_late_long +beat_bytes=1 +gap_every=1",
            "+case=ones_16k_then_random +beat_bytes=1 +max_span_lost=0"]

[[rebuilt]]
committed = "views/ace.lef"
built = "build/ace/views/ace.lef"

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
names = ["m_axis_tid", "s_axil_bresp", "s_axil_rresp"]
reason = "one lane is built, so TID is always 0, and every AXI4-Lite response is OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata", "s_axil_wstrb"]
reason = "the registers use WDATA bits 8, 5:4 and 1:0 with their strobes; other bits are ignored as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one wherever a chain passes from one clock branch to another (cfg_clk to clk, or between the clock gate branches of clk), each open while its launching branch's clock is low"

# Feed points on the M7 straps where the chip's M8 straps cross them (VDD at y = 10 + 20k um, VSS at y = 20k um).
[power]
sources.VDD = [["M7", 214.760, 10.000], ["M7", 214.760, 30.000], ["M7", 214.760, 50.000], ["M7", 203.960, 10.000], ["M7", 203.960, 30.000], ["M7", 203.960, 50.000], ["M7", 193.160, 10.000], ["M7", 193.160, 30.000], ["M7", 193.160, 50.000], ["M7", 182.360, 10.000], ["M7", 182.360, 30.000], ["M7", 182.360, 50.000], ["M7", 171.560, 10.000], ["M7", 171.560, 30.000], ["M7", 171.560, 50.000], ["M7", 160.760, 10.000], ["M7", 160.760, 30.000], ["M7", 160.760, 50.000], ["M7", 149.960, 10.000], ["M7", 149.960, 30.000], ["M7", 149.960, 50.000], ["M7", 139.160, 10.000], ["M7", 139.160, 30.000], ["M7", 139.160, 50.000], ["M7", 128.360, 10.000], ["M7", 128.360, 30.000], ["M7", 128.360, 50.000], ["M7", 117.560, 10.000], ["M7", 117.560, 30.000], ["M7", 117.560, 50.000], ["M7", 106.760, 10.000], ["M7", 106.760, 30.000], ["M7", 106.760, 50.000], ["M7", 95.960, 10.000], ["M7", 95.960, 30.000], ["M7", 95.960, 50.000], ["M7", 85.160, 10.000], ["M7", 85.160, 30.000], ["M7", 85.160, 50.000], ["M7", 74.360, 10.000], ["M7", 74.360, 30.000], ["M7", 74.360, 50.000], ["M7", 63.560, 10.000], ["M7", 63.560, 30.000], ["M7", 63.560, 50.000], ["M7", 52.760, 10.000], ["M7", 52.760, 30.000], ["M7", 52.760, 50.000], ["M7", 41.960, 10.000], ["M7", 41.960, 30.000], ["M7", 41.960, 50.000], ["M7", 31.160, 10.000], ["M7", 31.160, 30.000], ["M7", 31.160, 50.000], ["M7", 20.360, 10.000], ["M7", 20.360, 30.000], ["M7", 20.360, 50.000], ["M7", 9.560, 10.000], ["M7", 9.560, 30.000], ["M7", 9.560, 50.000]]
sources.VSS = [["M7", 220.160, 20.000], ["M7", 220.160, 40.000], ["M7", 209.360, 20.000], ["M7", 209.360, 40.000], ["M7", 198.560, 20.000], ["M7", 198.560, 40.000], ["M7", 187.760, 20.000], ["M7", 187.760, 40.000], ["M7", 176.960, 20.000], ["M7", 176.960, 40.000], ["M7", 166.160, 20.000], ["M7", 166.160, 40.000], ["M7", 155.360, 20.000], ["M7", 155.360, 40.000], ["M7", 144.560, 20.000], ["M7", 144.560, 40.000], ["M7", 133.760, 20.000], ["M7", 133.760, 40.000], ["M7", 122.960, 20.000], ["M7", 122.960, 40.000], ["M7", 112.160, 20.000], ["M7", 112.160, 40.000], ["M7", 101.360, 20.000], ["M7", 101.360, 40.000], ["M7", 90.560, 20.000], ["M7", 90.560, 40.000], ["M7", 79.760, 20.000], ["M7", 79.760, 40.000], ["M7", 68.960, 20.000], ["M7", 68.960, 40.000], ["M7", 58.160, 20.000], ["M7", 58.160, 40.000], ["M7", 47.360, 20.000], ["M7", 47.360, 40.000], ["M7", 36.560, 20.000], ["M7", 36.560, 40.000], ["M7", 25.760, 20.000], ["M7", 25.760, 40.000], ["M7", 14.960, 20.000], ["M7", 14.960, 40.000], ["M7", 4.160, 20.000], ["M7", 4.160, 40.000]]
