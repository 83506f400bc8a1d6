SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CPUS ?= 0-7

# DESIGNS
# Both levels build the top module ace. The two-lane ace2 sets the lane count by define, in its own flow
# configuration and build folder.
DESIGN ?= ace
FLOW_CONFIG := $(if $(filter ace,$(DESIGN)),flow/config.mk,flow/$(DESIGN).mk)
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FLOW_SDC ?= constraints/func.sdc
PICTURE ?= $(BUILD)/place.png

# Flops map to DFFHQN, whose scan twin SDFH is swapped in at the floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Every tool session adds its target, wall time and peak memory to the stage-time log.
STAGE_TIME = /usr/bin/time -a -o $(LOGS)/stage_times.txt -f '$(notdir $@) %e s %M kB $(THREADS) threads'
OPENROAD = $(STAGE_TIME) taskset -c $(CPUS) openroad -no_init -threads $(THREADS) -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(CURDIR)/$(FLOW_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/ace/base

export FLOW_HOME FLOW_SDC BUILD DESIGN

# Content stamps: a stage reruns when the hash of its inputs changes, never for a newer date alone. Paths are
# taken from the project root, so that a clone in another folder keeps its stamps.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(sort $(1))); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

COMMON_TCL := flow/libraries.tcl

.PHONY: all synth floorplan macros pdn global_place place picture loops ci-flow ci clean FORCE \
	check-floorplan check-floorplan-selftest xprop vt-share lanes random-init signoff loops-selftest coded-rate order-path ci-ace ci-ace2 ci-level own-checks queue-model queue-records mutant-proof
all: place

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(sort flow/config.mk $(FLOW_CONFIG)) flow/synth_canonicalize.tcl $(FLOW_SDC),$(DONT_USE_CELLS))

# ORFS judges staleness by dates, so its folder starts empty whenever the stamp changes.
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/orfs
	$(STAGE_TIME) $(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/ace/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	$(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(LOGS)/1_synth_report.log

synth: $(BUILD)/1_synth.v

# FLOORPLAN
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON_TCL))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# MACROS AND PINS
$(STAMPS)/macros.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/macros.tcl $(COMMON_TCL))

$(BUILD)/3_macros.odb: $(STAMPS)/macros.sha
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(LOGS)/3_macros.log

macros: $(BUILD)/3_macros.odb

# POWER GRID
$(STAMPS)/pdn.sha: $(BUILD)/3_macros.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON_TCL))

$(BUILD)/4_pdn.odb $(BUILD)/power_sources.toml &: $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

pdn: $(BUILD)/4_pdn.odb

# GLOBAL PLACEMENT
$(STAMPS)/global_place.sha: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/regions.tcl $(COMMON_TCL) $(FLOW_SDC))

$(BUILD)/5_1_global_place.odb: $(STAMPS)/global_place.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global_place.log

global_place: $(BUILD)/5_1_global_place.odb

# RESIZE AND DETAILED PLACEMENT
$(STAMPS)/place.sha: $(BUILD)/5_1_global_place.odb FORCE
	$(call stamp,$< flow/place.tcl flow/groups.tcl $(COMMON_TCL) $(FLOW_SDC))

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_2_place.log

place: $(BUILD)/5_place.odb

# REPORTS
loops: $(BUILD)/5_place.odb
	LOOP_DB=$< LOOP_SDC=$(FLOW_SDC) $(OPENROAD) scripts/loop_report.tcl 2>&1 | tee $(LOGS)/loops.log
	@grep -q "^LOOP PASS" $(LOGS)/loops.log

# The loop report must fail on a copy whose level 6 loop registers were renamed, on a multicycle level 3 loop, and
# on a clk period of 400 ps, at which every loop misses.
loops-selftest: $(BUILD)/5_place.odb
	LOOP_DB=$< SELFTEST_DIR=$(BUILD)/selftest $(OPENROAD) scripts/loop_report_selftest.tcl 2>&1 | tee $(LOGS)/loops_selftest.log
	! LOOP_DB=$(BUILD)/selftest/loops_broken.odb LOOP_SDC=$(FLOW_SDC) $(OPENROAD) scripts/loop_report.tcl 2>&1 | tee -a $(LOGS)/loops_selftest.log
	grep -q "^LOOP lane 0 level 6 slack_ns none" $(LOGS)/loops_selftest.log
	{ cat $(FLOW_SDC); echo 'set_multicycle_path 2 -setup -to [get_cells -hierarchical {u_lane0/u_level3/range_q* u_lane0/u_level3/low_q* u_lane0/u_level3/node_q*}]'; } \
	  > $(BUILD)/selftest/loops_multicycle.sdc
	! LOOP_DB=$< LOOP_SDC=$(BUILD)/selftest/loops_multicycle.sdc $(OPENROAD) scripts/loop_report.tcl 2>&1 | tee -a $(LOGS)/loops_selftest.log
	grep -q "^LOOP lane 0 level 3 is timed over" $(LOGS)/loops_selftest.log
	sed -E 's/^(create_clock -name clk -period )[0-9.]+ /\1400 /' $(FLOW_SDC) > $(BUILD)/selftest/loops_short_period.sdc
	grep -q "^create_clock -name clk -period 400 " $(BUILD)/selftest/loops_short_period.sdc
	! LOOP_DB=$< LOOP_SDC=$(BUILD)/selftest/loops_short_period.sdc $(OPENROAD) scripts/loop_report.tcl 2>&1 | tee -a $(LOGS)/loops_selftest.log
	grep -Eq "^LOOP negative slack on ([0-9]+) of \1 loops" $(LOGS)/loops_selftest.log

# The configuration order bits cross from the west edge to the input stage in one core period.
order-path: $(BUILD)/5_place.odb
	ORDER_DB=$< $(OPENROAD) scripts/order_path.tcl 2>&1 | tee $(LOGS)/order_path.log
	@grep -q "^ORDER worst slack" $(LOGS)/order_path.log

picture: $(BUILD)/5_place.odb
	klayout -zz -rd layout_file=$(BUILD)/5_place.def -rd image=$(PICTURE) -r flow/picture.py

# CI
ci-flow: $(BUILD)/5_1_global_place.odb
	$(OPENROAD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks.log
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches no)" $(LOGS)/5_1_global_place.log $(LOGS)/checks.log
	@grep -q "^CHECKS PASSED" $(LOGS)/checks.log

# OWN CHECKS
PLACED_DB := $(BUILD)/5_1_global_place.odb
FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
FINAL_DB ?= $(BUILD)/5_place.odb

# A row of tb/pending with the key check_floorplan lists its misses as LEVEL:ITEM words.
export FLOORPLAN_MISSES := $(shell awk '$$1 == "check_floorplan" { for (i = 2; i <= NF; i++) { word = $$i; \
  sub(/[,;.]$$/, "", word); if (split(word, part, ":") == 2 && part[1] == "$(DESIGN)") print part[2] } }' tb/pending)

check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-selftest: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) SELFTEST_DIR=$(BUILD)/selftest \
	  $(OPENROAD) scripts/check_floorplan_selftest.tcl 2>&1 | tee $(LOGS)/check_floorplan_selftest.log
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/outline.tcl 2>&1 | tee $(LOGS)/outline_selftest.log

xprop:
	@mkdir -p $(LOGS)
	scripts/xprop.sh 2>&1 | tee $(LOGS)/xprop.log
	scripts/xprop.sh --selftest 2>&1 | tee $(LOGS)/xprop_selftest.log

# The self-test sets the limit 0.05 points above the measured share, which the design must meet, and then swaps
# 500 cells to SLVT, which must break it.
vt-share: $(FINAL_DB)
	DB=$< $(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(LOGS)/vt_share.log
	limit=$$(awk '$$1 == "VT" && $$2 == "slvt" { sub("%", "", $$NF); printf "%.2f", $$NF + 0.05 }' $(LOGS)/vt_share.log); \
	  test -n "$$limit" && \
	  DB=$< VT_LIMIT_PCT=$$limit $(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(LOGS)/vt_share_selftest.log && \
	  ! DB=$< VT_SELFTEST=500 VT_LIMIT_PCT=$$limit $(OPENROAD) scripts/vt_share.tcl 2>&1 | tee -a $(LOGS)/vt_share_selftest.log
	grep -q "^FAIL slvt" $(LOGS)/vt_share_selftest.log

lanes:
	tests/lanes1/run.sh
	tests/lanes2/run.sh

random-init:
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) taskset -c $(CPUS) tests/random_init/run.sh 2>&1 | tee $(LOGS)/random_init.log
	THREADS=$(THREADS) taskset -c $(CPUS) tests/random_init/run.sh --selftest 2>&1 | tee $(LOGS)/random_init_selftest.log

# CI
# The sign-off bench with mutants and coverage, the model test, the lane benches (config reset among them), the flow
# through global placement, the placed checks and the pin slots' self-test.
# The two levels run side by side, ace on CPUs 0-6 and ace2 on CPUs 7-14.
ci:
	$(MAKE) -j2 ci-ace ci-ace2

ci-ace:
	$(MAKE) THREADS=7 CPUS=0-6 ci-level
	$(MAKE) -C model test
	taskset -c 0-6 $(MAKE) lanes

ci-ace2:
	$(MAKE) DESIGN=ace2 THREADS=8 CPUS=7-14 ci-level coded-rate queue-records queue-model mutant-proof

# Mutants and coverage run on ace only, because they take most of CI's time.
CI_CHECKS_ace := lock,design,bench,mutants,coverage
CI_CHECKS_ace2 := lock,design,bench
ci-level:
	taskset -c $(CPUS) signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS_$(DESIGN)) -j $(THREADS) --out build/signoff/ci-$(DESIGN)
	$(MAKE) ci-flow
	taskset -c $(CPUS) signoff run signoff/$(DESIGN).toml --early $(PLACED_DB) -j $(THREADS) --out build/signoff/early-$(DESIGN)
	$(MAKE) check-floorplan check-floorplan-selftest pins-selftest xprop

# TWO-LANE LEVEL
# Every target has an ace2- twin that builds and checks ace2 in build/ace2, e.g. make ace2-signoff.
ace2-%:
	$(MAKE) --no-print-directory DESIGN=ace2 $*

# Runs listed in tb/pending under coded_rate are misses: they print MISS, and fail once they pass.
coded-rate:
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) taskset -c $(CPUS) tests/coded_rate/run.sh 2>&1 | tee $(LOGS)/coded_rate.log
	THREADS=$(THREADS) taskset -c $(CPUS) tests/coded_rate/run.sh --selftest 2>&1 | tee $(LOGS)/coded_rate_selftest.log

# The release queue's figures from the cycle model. The self-test must show the RTL's stalls on the straddle stream,
# on one lane and on both, cycle for cycle.
queue-model:
	@mkdir -p $(LOGS)
	taskset -c $(CPUS) tests/queue_model/run.sh 2>&1 | tee $(LOGS)/queue_model.log
	taskset -c $(CPUS) tests/queue_model/run.sh --selftest 2>&1 | tee $(LOGS)/queue_model_selftest.log

# Every substream of both lanes must push carry releases and settled releases over a pending run, on a case found
# with the C model, and a packer whose queue entries take a new ones bit on every cycle must fail it.
queue-records:
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) taskset -c $(CPUS) tests/queue_records/run.sh 2>&1 | tee $(LOGS)/queue_records.log
	THREADS=$(THREADS) taskset -c $(CPUS) tests/queue_records/run.sh --selftest 2>&1 | tee $(LOGS)/queue_records_selftest.log

# The packer must prove equal, output for output, to its variants whose closing records write another ones bit or
# none, and a packer whose queue entries take a new ones bit on every cycle must fail the same proof.
mutant-proof:
	@mkdir -p $(LOGS)
	taskset -c $(CPUS) tests/mutant_proof/run.sh 2>&1 | tee $(LOGS)/mutant_proof.log
	taskset -c $(CPUS) tests/mutant_proof/run.sh --selftest 2>&1 | tee $(LOGS)/mutant_proof_selftest.log

-include flow/post.mk

# SIGN-OFF
# Every stage to GDS and views, then the sign-off command and the project's own checks side by side on two parts of
# the pinned CPU range: the command takes two thirds of THREADS, rounded up, and the own checks the rest (OWN_THREADS
# overrides). Each runs to its end even when the other fails, and the target fails if either did. With fewer than
# three threads the split would starve one side, so the target stops at once. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_THREADS ?= $(shell expr $(THREADS) / 3)
CPU_FIRST := $(firstword $(subst -, ,$(CPUS)))
CPU_LAST := $(lastword $(subst -, ,$(CPUS)))
SIGNOFF_THREADS = $(shell expr $(THREADS) - $(OWN_THREADS))
SIGNOFF_CPUS = $(CPU_FIRST)-$(shell expr $(CPU_FIRST) + $(SIGNOFF_THREADS) - 1)
OWN_CPUS = $(shell expr $(CPU_FIRST) + $(SIGNOFF_THREADS))-$(CPU_LAST)

signoff: gds views
	@mkdir -p $(LOGS)
	@test $(OWN_THREADS) -ge 1 && test $(SIGNOFF_THREADS) -ge 2 && \
	  test $(CPU_LAST) -eq $(shell expr $(CPU_FIRST) + $(THREADS) - 1) || \
	  { echo "signoff: THREADS=$(THREADS) on CPUS=$(CPUS) gives the sign-off command $(SIGNOFF_THREADS) and the own" \
	    "checks $(OWN_THREADS); it needs at least 2 and 1, on a range of exactly THREADS cores"; exit 1; }
	@echo "signoff: the sign-off command on CPUs $(SIGNOFF_CPUS) ($(SIGNOFF_THREADS) threads)," \
	  "own checks on CPUs $(OWN_CPUS) ($(OWN_THREADS) threads)"
	$(STAGE_TIME) taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	status=0; \
	$(STAGE_TIME) taskset -c $(OWN_CPUS) $(MAKE) own-checks CPUS=$(OWN_CPUS) THREADS=$(OWN_THREADS) \
	  > $(LOGS)/own_checks.log 2>&1 || { status=1; echo "signoff: own checks failed, see $(LOGS)/own_checks.log"; }; \
	wait $$signoff_pid || { status=1; echo "signoff: sign-off command failed, see $(LOGS)/signoff.log"; }; \
	tail -n 40 $(LOGS)/signoff.log; \
	scripts/worst_paths.py build/signoff/$(DESIGN) 2>&1 | tee $(LOGS)/worst_paths.log || status=1; \
	exit $$status

# The project's own checks on the final design, which can also run beside the sign-off command.
own-checks: gds views
	@mkdir -p $(LOGS)
	status=0; \
	$(MAKE) --no-print-directory DESIGN=$(if $(filter ace,$(DESIGN)),ace2,ace) synth || status=1; \
	THREADS=$(THREADS) taskset -c $(CPUS) scripts/scan_shift.sh $(BUILD)/final.v || status=1; \
	THREADS=$(THREADS) taskset -c $(CPUS) scripts/scan_shift.sh --selftest $(BUILD)/final.v || status=1; \
	scripts/xprop.sh || status=1; \
	scripts/xprop.sh $(BUILD)/final.v || status=1; \
	$(MAKE) vt-share FINAL_DB=$(BUILD)/final.odb || status=1; \
	SCAN_STITCHED=1 PLACED_DB=$(BUILD)/final.odb FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	SCAN_DB=$(BUILD)/final.odb PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) SELFTEST_DIR=$(BUILD)/selftest \
	  $(OPENROAD) scripts/check_floorplan_selftest.tcl || status=1; \
	$(MAKE) loops-routed || status=1; \
	scripts/view_slack.sh $(foreach corner,slow typical fast,$(LOGS)/12_views_$(corner).log $(LOGS)/12_views_shift_$(corner).log) || status=1; \
	scripts/view_slack.sh --selftest $(LOGS)/12_views_slow.log || status=1; \
	$(MAKE) check-lef-selftest || status=1; \
	$(MAKE) random-init || status=1; \
	$(MAKE) clock-report-routed || status=1; \
	$(if $(filter ace2,$(DESIGN)),$(MAKE) coded-rate || status=1; $(MAKE) queue-records || status=1; $(MAKE) mutant-proof || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
