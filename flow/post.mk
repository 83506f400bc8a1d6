# Stages after placement. The Makefile includes this file and provides BUILD, STAMPS, LOGS, OPENROAD and stamp.

ROUTED := $(BUILD)/9_eco.odb
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
MODE_SDC := $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)
VIEWS := $(BUILD)/views

.PHONY: scan cts grt route extract eco final gds views clock-report clock-report-routed drop-map loops-routed final-picture post abstract \
	check-lef-selftest pin-map pins-selftest driver-range

post: gds views

# FLOW CONSTRAINTS
# The flow times the ports without their driving cell. Both clock ports load the chip alike, so a driver delays
# the two clocks equally, and on a data input it only adds hold margin, so hold is repaired for the earliest data
# that any driver can give. The scan enable is left free in the flow, so that shift paths get hold repair beside
# the functional ones, and the flow's own margins follow the mode's constraints.
$(BUILD)/undriven.sdc: $(FLOW_SDC)
	@mkdir -p $(BUILD)
	sed '/^set_driving_cell/d' $< > $@
	@grep -q '^set_driving_cell' $< || { echo "undriven.sdc: no set_driving_cell found in $<"; exit 1; }

$(BUILD)/flow.sdc: $(BUILD)/undriven.sdc flow/margins.sdc
	sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' $< | cat - flow/margins.sdc > $@
	@grep -q '^set_case_analysis 0 \[get_ports scan_en\]' $< || { echo "flow.sdc: no case analysis on scan_en found in $<"; exit 1; }

# SCAN STITCHING
# The placed database is copied first, so that a later placement run cannot change the input mid-stage.
$(STAMPS)/scan.sha: $(BUILD)/5_place.odb $(BUILD)/flow.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/scan.tcl $(COMMON_TCL))

$(BUILD)/6_scan.odb $(BUILD)/scan_chains.txt &: $(STAMPS)/scan.sha
	@mkdir -p $(LOGS)
	cp $(BUILD)/5_place.odb $(BUILD)/5_place_in.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/6_scan.log
	@test -f $(BUILD)/6_scan.odb

scan: $(BUILD)/6_scan.odb

# CLOCK TREE
$(STAMPS)/cts.sha: $(BUILD)/6_scan.odb FORCE
	$(call stamp,$< $(BUILD)/flow.sdc flow/cts.tcl $(COMMON_TCL))

$(BUILD)/7_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log
	@test -f $@

cts: $(BUILD)/7_cts.odb

# Static drop estimate on the clock tree database, with the register files at the specification's power and the
# cells at the timer's power for an activity of 0.05, which read 4 to 10% above sign-off's drop on ace (run r18).
drop-map: $(BUILD)/7_cts.odb
	@mkdir -p $(BUILD)/drop
	IR_DB=$< IR_ACTIVITY=0.05 IR_SOURCES=$(BUILD)/power_sources.toml IR_OUT=$(BUILD)/drop \
	  $(OPENROAD) scripts/ir_estimate.tcl 2>&1 | tee $(LOGS)/drop_map.log
	scripts/drop_map.py $(BUILD)/drop $(BUILD)/drop/drop.png 2>&1 | tee -a $(LOGS)/drop_map.log

clock-report: $(BUILD)/7_cts.odb
	CLOCK_DB=$< CLOCK_SDC=$(FLOW_SDC) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

# GLOBAL ROUTE
$(STAMPS)/grt.sha: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$< $(BUILD)/flow.sdc flow/route.tcl $(COMMON_TCL))

$(BUILD)/8_grt.odb: $(STAMPS)/grt.sha
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/8_grt.log
	@test -f $@

grt: $(BUILD)/8_grt.odb

# DETAILED ROUTE
$(STAMPS)/route.sha: $(BUILD)/8_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(COMMON_TCL))

$(BUILD)/9_route.odb: $(STAMPS)/route.sha
	ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/9_route.log
	@test -f $@

route: $(BUILD)/9_route.odb

# EXTRACTION
$(STAMPS)/extract.sha: $(BUILD)/9_route.odb FORCE
	$(call stamp,$< flow/extract.tcl)

$(BUILD)/9_route.spef: $(STAMPS)/extract.sha
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/9_extract.log
	@test -f $@

# ECO
# Repairs what the extracted routed design still misses, and reroutes only the nets that it changed.
$(STAMPS)/eco.sha: $(BUILD)/9_route.odb $(BUILD)/9_route.spef $(BUILD)/undriven.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/flow.sdc flow/eco.tcl $(COMMON_TCL))

$(BUILD)/9_eco.odb: $(STAMPS)/eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	@test -f $@

eco: $(BUILD)/9_eco.odb

extract: $(BUILD)/9_route.spef

# FILL AND FINAL DATABASE
$(STAMPS)/final.sha: $(ROUTED) FORCE
	$(call stamp,$< flow/fill.tcl $(COMMON_TCL))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/final.sha
	ROUTED_DB=$(ROUTED) $(OPENROAD) flow/fill.tcl 2>&1 | tee $(LOGS)/10_final.log
	@test -f $(BUILD)/final.odb

final: $(BUILD)/final.odb

# GDS
$(STAMPS)/gds.sha: $(BUILD)/final.def FORCE
	$(call stamp,$< flow/gds.py)

$(BUILD)/final.gds: $(STAMPS)/gds.sha
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/11_gds.log
	@grep -q "^GDS written" $(LOGS)/11_gds.log

gds: $(BUILD)/final.gds

# VIEWS
# The shift views leave scan_en free, as the flow does. Held high, it would get no check of its own, and the clock
# gates, whose test enable it drives, would pass no clock edge in OpenSTA, so the gated flops would drop out.
$(BUILD)/shift_view.sdc: constraints/shift.sdc
	@mkdir -p $(BUILD)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis 1 \[get_ports scan_en\]/d' $< > $@
	@grep -q '^set_driving_cell' $< && grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $< || \
	  { echo "shift_view.sdc: no set_driving_cell or case analysis on scan_en found in $<"; exit 1; }

# Each corner and mode is written in a session of its own, because a session with several corners gives the fast
# view the slow clock-to-output delays. The func session of a corner extracts the SPEF that its shift session reads.
$(STAMPS)/views.sha: $(BUILD)/final.odb $(BUILD)/undriven.sdc $(BUILD)/shift_view.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views.tcl flow/abstract.tcl flow/mode_sdc.tcl $(MODE_SDC))

$(VIEWS)/ace.lef: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_$(corner).log &&) true
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_shift_$(corner).log &&) true
	$(foreach mode,$(VIEW_MODES),VIEW_MODE=$(mode) $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(LOGS)/12_sdc_$(mode).log &&) true
	@test -f $@ && test -f $(VIEWS)/ace_shift.sdc && \
	  $(foreach corner,$(VIEW_CORNERS),test -f $(VIEWS)/ace_$(corner).lib && test -f $(VIEWS)/ace_shift_$(corner).lib &&) true
	scripts/check_lef.py $@ 2>&1 | tee $(LOGS)/12_check_lef.log

views: $(VIEWS)/ace.lef
	$(MAKE) -C model all BUILD=$(CURDIR)/build/model

# LEF VIEW AND PIN MAP
# The abstract depends only on the die, the pins and the supply grid, so it can be written from any database from
# the power grid on (ABSTRACT_DB). The self-test cuts the east 2.16 um off every obstruction that reaches the east
# edge, and the check must then fail.
ABSTRACT_DB ?= $(BUILD)/final.odb
ABSTRACT_LEF ?= $(BUILD)/abstract/ace.lef
LEF_VIEW ?= $(VIEWS)/ace.lef

abstract:
	@mkdir -p $(dir $(ABSTRACT_LEF)) $(LOGS)
	LEF_DB=$(ABSTRACT_DB) LEF_FILE=$(ABSTRACT_LEF) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log
	scripts/check_lef.py $(ABSTRACT_LEF) 2>&1 | tee -a $(LOGS)/abstract.log

check-lef-selftest:
	@mkdir -p $(BUILD)/selftest $(LOGS)
	awk '$$1 == "SIZE" { width = $$2 } $$1 == "OBS" { obs = 1 } obs && $$1 == "RECT" && $$4 == width { $$4 = sprintf("%.3f", width - 2.16) } { print }' \
	  $(LEF_VIEW) > $(BUILD)/selftest/ace_open_east.lef
	! scripts/check_lef.py $(BUILD)/selftest/ace_open_east.lef 2>&1 | tee $(LOGS)/check_lef_selftest.log
	grep -q "^LEF M1 open $$(awk '$$1 == "SIZE" { printf "%.4f", 2.16 * $$4 }' $(LEF_VIEW)) um2" $(LOGS)/check_lef_selftest.log

pin-map:
	scripts/pin_map.py $(LEF_VIEW) doc/integration.rst $(DESIGN)

# The pin slots must stop the macros stage when a port is left out (rst_n) or given two slots (clk).
PIN_SELFTEST := $(BUILD)/selftest/pins
pins-selftest: $(BUILD)/2_floorplan.odb
	@mkdir -p $(PIN_SELFTEST) $(LOGS)
	ln -sf $(CURDIR)/$< $(PIN_SELFTEST)/2_floorplan.odb
	sed 's/ {\*}\[port_bits rst_n\]$$//' flow/macros.tcl > $(PIN_SELFTEST)/missing.tcl
	sed 's/{\*}\[port_bits clk\] - -/{*}[port_bits clk] {*}[port_bits clk] -/' flow/macros.tcl > $(PIN_SELFTEST)/twice.tcl
	! BUILD=$(PIN_SELFTEST) $(OPENROAD) $(PIN_SELFTEST)/missing.tcl 2>&1 | tee $(LOGS)/pins_selftest.log
	! BUILD=$(PIN_SELFTEST) $(OPENROAD) $(PIN_SELFTEST)/twice.tcl 2>&1 | tee -a $(LOGS)/pins_selftest.log
	grep -q "port rst_n has no pin slot" $(LOGS)/pins_selftest.log
	grep -q "port clk has two pin slots" $(LOGS)/pins_selftest.log

# REPORTS ON THE ROUTED DESIGN
# The loop report estimates wires from placement, so its copy here reads the extracted slow-corner SPEF in place
# of the estimate, with propagated clocks.
$(BUILD)/loop_report_routed.tcl: scripts/loop_report.tcl
	{ echo 'set ::clock_tree_built 1'; \
	  echo 'proc estimate_parasitics {args} { read_spef -corner slow $$::env(LOOP_SPEF) }'; \
	  cat $<; } > $@

loops-routed: $(BUILD)/final.odb $(VIEWS)/ace.lef $(BUILD)/loop_report_routed.tcl
	LOOP_DB=$< LOOP_SDC=$(FLOW_SDC) LOOP_SPEF=$(VIEWS)/ace_slow.spef \
	  $(OPENROAD) $(BUILD)/loop_report_routed.tcl 2>&1 | tee $(LOGS)/loops_routed.log
	@grep -q "^LOOP PASS" $(LOGS)/loops_routed.log

# Worst hold of the final design for a range of the chip's driving cells, one session per choice and corner.
DRIVER_JOBS ?= 7
driver-range: $(BUILD)/final.odb $(VIEWS)/ace.lef
	scripts/driver_range.sh $(BUILD) $(BUILD)/driver_range $(DRIVER_JOBS) 2>&1 | tee $(LOGS)/driver_range.log

# Clock arrivals and the worst paths between clk and cfg_clk on the extracted layout, one session per corner.
clock-report-routed:
	@test -f $(BUILD)/final.odb && test -f $(VIEWS)/ace_slow.spef
	$(foreach corner,$(VIEW_CORNERS),CLOCK_DB=$(BUILD)/final.odb CLOCK_SDC=$(FLOW_SDC) CLOCK_CORNER=$(corner) \
	  CLOCK_SPEF=$(VIEWS)/ace_$(corner).spef $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$(corner).log &&) true

final-picture: $(BUILD)/final.def
	klayout -zz -rd layout_file=$< -rd image=$(BUILD)/final.png -r flow/picture.py
