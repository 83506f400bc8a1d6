export DESIGN_NAME = ace
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDITIONAL_LEFS = $(foreach size,32x46 64x64 128x64,$(PLATFORM_DIR)/lef/fakeregfile_$(size).lef)
export ADDITIONAL_LIBS = $(foreach size,32x46 64x64 128x64,$(PLATFORM_DIR)/lib/NLDM/fakeregfile_$(size).lib)

# SYNTHESIS
# The stock adder map gives slow ripple chains on the coder loop, so adders go through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
