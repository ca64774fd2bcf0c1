# ============================================================================
# Makefile : Orust-PCS implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

# Vt flavours given to synthesis and repair, first one for flops and clocks
export VT_FLAVOURS ?= L R

.PHONY: all lane lane-synth lane-floorplan lane-pdn lane-place lane-views \
        lane-images lane-pipe-pin clean-lane FORCE \
        check-floorplan-lane check-floorplan-top check-floorplan-bad check-floorplan-bad-top \
        early-lane early-top ci lane-bench lane-bench-faults print-lane-bench-rtl

all: lane

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's .hash holds the digests of its inputs and settings, and is
# rewritten only when they change, so a stage reruns when an input's
# content changes rather than its date. Each make writes its own scratch
# copy, so that two makes sharing a stage do not see a half-written one.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

COMMON_TCL := flow/common/platform.tcl flow/common/session.tcl flow/common/report.tcl

# GDS streamed from a level's routed DEF with the platform's layer map, every
# standard cell kept as an instance, and its picture drawn without a display.
# Arguments: top cell, LEFs, cell GDS files, further settings, log folder.
define stream_gds
	klayout -zz -r flow/common/stream_gds.py \
	  -rd lyt_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lef_files="$(2)" \
	  -rd cell_gds_files="$(3)" -rd def_file=$(dir $@)6_final.def $(4) \
	  -rd top_name=$(1) -rd gds_file=$@ > $(5)/6_gds.log 2>&1 || { tail -20 $(5)/6_gds.log; exit 1; }
endef

define gds_picture
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds_image.py -rd gds_file=$< \
	  -rd lyp_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_file=$@ \
	  -rd width=$(1) -rd height=$(2) > $(3)/6_image.log 2>&1
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

LANE      := build/orust_lane
LANE_LOGS := $(LANE)/logs

lane:           lane-place lane-views
lane-synth:     $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn:       $(LANE)/3_pdn.odb
lane-place:     $(LANE)/4_place.odb
lane-views:     $(LANE)/views/orust_lane_ss.lib $(LANE)/views/orust_lane_ff.lib $(LANE)/views/orust_lane_tt.lib \
                $(LANE)/views/orust_lane.lef

# Synthesis. ABC's delay target leaves room for what it cannot see: setup,
# uncertainty, derates and wires. At the full 941 ps it folds prefix trees
# into serial chains that miss by 80 ps after placement.
LANE_TARGET_PS := 700

$(LANE)/1_synth.hash: $(wildcard rtl/*.sv) flow/common/synth.tcl flow/common/abc_delay.script flow/common/clock_gate.sv flow/common/platform.tcl FORCE
	$(call hash_inputs,$(LANE_TARGET_PS) $(VT_FLAVOURS) $(shell $(YOSYS) -V))

$(LANE)/1_synth.v: $(LANE)/1_synth.hash
	@mkdir -p $(LANE_LOGS)
	SYNTH_TOP=orust_lane SYNTH_SOURCES=rtl/orust_lane.sv SYNTH_TARGET_PS=$(LANE_TARGET_PS) \
	SYNTH_OUT=$(LANE)/reports SYNTH_NETLIST=$@ \
	  $(YOSYS) -c flow/common/synth.tcl > $(LANE_LOGS)/1_synth.log 2>&1 || { tail -20 $(LANE_LOGS)/1_synth.log; exit 1; }
	@cat $(LANE)/reports/synth_vt.rpt

# Physical stages, each reading the database of the one before
define lane_stage
$(LANE)/$(1).hash: $(2) $(3) $(COMMON_TCL) FORCE
	$$(call hash_inputs,$$(VT_FLAVOURS) $$(shell openroad -version))

$(LANE)/$(1).odb: $(LANE)/$(1).hash
	@mkdir -p $(LANE_LOGS)
	$(OPENROAD) $(2) > $(LANE_LOGS)/$(1).log 2>&1 || { tail -20 $(LANE_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call lane_stage,2_floorplan,flow/orust_lane/floorplan.tcl,$(LANE)/1_synth.v))
$(eval $(call lane_stage,3_pdn,flow/orust_lane/pdn.tcl,$(LANE)/2_floorplan.odb))
$(eval $(call lane_stage,4_place,flow/orust_lane/place.tcl,$(LANE)/3_pdn.odb constraints/orust_lane.func.sdc flow/common/scan_swap.tcl flow/common/spare_cells.tcl))

# Views for the top, one session a corner
$(LANE)/views/views.hash: $(LANE)/4_place.odb flow/orust_lane/views.tcl constraints/orust_lane.func.sdc $(COMMON_TCL) FORCE
	$(call hash_inputs,$(VT_FLAVOURS))

$(LANE)/views/orust_lane_%.lib: $(LANE)/views/views.hash
	@mkdir -p $(LANE_LOGS)
	VIEW_CORNER=$* $(OPENROAD) flow/orust_lane/views.tcl > $(LANE_LOGS)/5_views_$*.log 2>&1 || { tail -20 $(LANE_LOGS)/5_views_$*.log; exit 1; }

$(LANE)/views/orust_lane.lef: $(LANE)/views/orust_lane_ss.lib

# Pictures, on demand
lane-images: $(LANE)/images/4_place.png

$(LANE)/images/4_place.png: $(LANE)/4_place.odb flow/orust_lane/images.tcl flow/common/layout_image.py
	$(OPENROAD) flow/orust_lane/images.tcl > $(LANE_LOGS)/images.log 2>&1
	klayout -zz -r flow/common/layout_image.py -rd boxes_file=$(LANE)/images/4_place.boxes \
	  -rd png_file=$@ -rd width=560 -rd height=1090 >> $(LANE_LOGS)/images.log 2>&1

# The PIPE check times the routed extraction at each corner, then judges
# both reports together.
lane-pipe-pin:
	@mkdir -p $(LANE_LOGS)
	@failed=0; for corner in ss ff; do \
	  PIPE_PIN_CORNER=$$corner $(OPENROAD) flow/orust_lane/pipe_pin.tcl > $(LANE_LOGS)/pipe_pin_$$corner.log 2>&1 \
	    || { grep -m1 '^FAIL' $(LANE_LOGS)/pipe_pin_$$corner.log || tail -5 $(LANE_LOGS)/pipe_pin_$$corner.log; failed=1; }; \
	done; \
	tclsh flow/orust_lane/pipe_pin_table.tcl $(LANE)/reports/pipe_pin_ss.rpt $(LANE)/reports/pipe_pin_ff.rpt; \
	status=$$?; exit $$(( failed || status ))

clean-lane:
	rm -rf $(LANE)

-include flow/orust_lane/backend.mk

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

-include flow/orust_pcs/orust_pcs.mk
-include flow/common/checks.mk
-include flow/views.mk

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

# Each level is checked on its scan-stage database, which holds the placement
# and the chains. Any key of a level's targets file can be overridden on the
# command line, for example CHECK_DATABASE=$(LANE)/4_place.odb CHECK_CHAINS=0.
CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-lane: $(LANE)/4_1_scan.odb
	CHECK_SETTINGS=flow/orust_lane/floorplan_targets.tcl $(CHECK_FLOORPLAN)

# The top's database is checked as it stands and is not built from here.
check-floorplan-top:
	CHECK_SETTINGS=flow/orust_pcs/floorplan_targets.tcl $(CHECK_FLOORPLAN)

check-floorplan-bad: $(LANE)/4_1_scan.odb
	tests/check_floorplan_bad.sh lane

check-floorplan-bad-top:
	tests/check_floorplan_bad.sh top

# ----------------------------------------------------------------------------
# Lane partition testbench
# ----------------------------------------------------------------------------

# The partition's own bench, built once for each EB_DEPTH. A case is
# DEPTH:PLUSARGS with the plusargs separated by commas. Every case runs
# even when one before it failed, and each keeps its log. The depths
# outside 20 to 28 must stop at elaboration.
LANE_BENCH     := build/lane_bench
LANE_BENCH_RTL := $(addprefix rtl/,sync_bit.sv reset_sync.sv clock_gate.sv gray_to_binary.sv \
                  lane_input.sv block_aligner.sv os_detector.sv descrambler.sv eb_write.sv \
                  eb_storage.sv eb_read.sv lane_control.sv orust_lane.sv)

LANE_BENCH_CASES := \
  28:test=idle_stray,seed=1 \
  28:test=idle_stray,seed=2,offset=23,skew=8 \
  28:test=underflow_quiet,seed=3 \
  28:test=underflow_quiet,seed=4,offset=41 \
  28:test=underflow_idle,seed=5 \
  28:test=underflow_idle,seed=6,offset=9,skew=3 \
  28:test=drift,seed=7,rx_ppm=-1000 \
  28:test=drift,seed=8,rx_ppm=1000,offset=30 \
  28:test=drift,seed=9,rx_ppm=-5600,offset=3,skew=8 \
  28:test=drift,seed=10,rx_ppm=5600,offset=62,skew=8 \
  28:test=link_up,seed=11 \
  28:test=link_up,seed=12,skew=8,offset=55 \
  28:test=link_up,seed=13,skew=8,rx_ppm=5600,offset=17 \
  24:test=drift,seed=14,rx_ppm=-5600,offset=5,skew=4 \
  24:test=drift,seed=15,rx_ppm=5600,offset=44,skew=4 \
  24:test=link_up,seed=16,skew=4,rx_ppm=5600,offset=38 \
  20:test=idle_stray,seed=17,offset=12 \
  20:test=underflow_idle,seed=18,offset=60 \
  20:test=drift,seed=19,rx_ppm=-1000 \
  20:test=drift,seed=20,rx_ppm=1000,offset=30 \
  20:test=drift,seed=21,rx_ppm=-5600,offset=7 \
  20:test=drift,seed=22,rx_ppm=5600,offset=21 \
  20:test=link_up,seed=23 \
  20:test=link_up,seed=24,rx_ppm=5600,offset=55 \
  20:test=skp_low,seed=25 \
  20:test=skp_low,seed=26,rx_ppm=-5600 \
  24:test=skp_low,seed=27,rx_ppm=5600 \
  28:test=skp_low,seed=28,skew=8

LANE_BENCH_DEPTHS   := $(sort $(foreach case,$(LANE_BENCH_CASES),$(firstword $(subst :, ,$(case)))))
LANE_BENCH_REJECTED := 16 19 29

LANE_BENCH_VERILATOR := verilator -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --timescale 1ns/1ps \
                        --top-module orust_lane_tb tests/orust_lane_tb.sv $(LANE_BENCH_RTL)

lane-bench:
	@rm -rf $(LANE_BENCH)/logs; mkdir -p $(LANE_BENCH)/logs; failed=0; \
	for depth in $(LANE_BENCH_REJECTED); do \
	  log=$(LANE_BENCH)/logs/reject_$$depth.log; \
	  if $(LANE_BENCH_VERILATOR) --lint-only -GEB_DEPTH=$$depth > $$log 2>&1 || ! grep -q 'EB_DEPTH must be' $$log; then \
	    echo "FAIL  EB_DEPTH $$depth not rejected ($$log)"; failed=1; \
	  else \
	    echo "PASS  EB_DEPTH $$depth rejected"; \
	  fi; \
	done; \
	for depth in $(LANE_BENCH_DEPTHS); do \
	  rm -f $(LANE_BENCH)/depth_$$depth/orust_lane_tb; \
	  $(LANE_BENCH_VERILATOR) --binary --timing -j 3 -GEB_DEPTH=$$depth -Mdir $(LANE_BENCH)/depth_$$depth \
	    -o orust_lane_tb > $(LANE_BENCH)/logs/build_$$depth.log 2>&1 \
	    || { echo "FAIL  build at EB_DEPTH $$depth"; failed=1; }; \
	done; \
	for case in $(LANE_BENCH_CASES); do \
	  depth=$${case%%:*}; args=$${case#*:}; log=$(LANE_BENCH)/logs/$$depth-$${args//[,=]/-}.log; \
	  timeout 60 $(LANE_BENCH)/depth_$$depth/orust_lane_tb +$${args//,/ +} > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS  EB_DEPTH $$depth $$args"; \
	  else \
	    echo "FAIL  EB_DEPTH $$depth $$args ($$log)"; failed=1; \
	  fi; \
	done; exit $$failed

print-lane-bench-rtl:
	@echo $(LANE_BENCH_RTL)

# One-line RTL faults that the partition bench must catch, each on its own
# copy of the RTL (tests/lane_bench_faults.sh lists them)
lane-bench-faults:
	@bash tests/lane_bench_faults.sh build/lane_bench_faults

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4

early-lane: $(LANE)/4_place.odb
	$(SIGNOFF) run signoff/orust_lane.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/orust_lane.early

# With the partition's routed views the run times the paths into and out of
# it. CI has no routed partition, so it points the views at an empty folder
# and the partitions stand as black boxes.
EARLY_LANE_VIEWS ?= $(LANE)/views

early-top: $(TOP)/1_synth.v
	@mkdir -p $(EARLY_LANE_VIEWS)
	$(SIGNOFF) run signoff/orust_pcs.toml -j $(SIGNOFF_JOBS) --early $< -D lane_views=$(EARLY_LANE_VIEWS) --out build/signoff/orust_pcs.early

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Every level is built to GDS and signed off. The top's build reads only
# the partition's views, so the partition's sign-off runs beside it; the
# top's sign-off runs beside the own checks, which read the same routed
# databases and write only their own folders. A step in the background
# writes its output to a log of its own, printed when it ends. Each step
# runs even when one before it failed, where its inputs exist, and the
# target fails at the end if any step failed. The summary lists each step
# with its result.
SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_LOGS    := build/signoff/logs

# One step as one shell command, so that it can run in the background
signoff_step_sh = echo "==== signoff: $(1)"; \
	if $(2); then echo "PASS  $(1)" >> $(SIGNOFF_SUMMARY); \
	else echo "FAIL  $(1)" >> $(SIGNOFF_SUMMARY); fi

define signoff_step
	@$(call signoff_step_sh,$(1),$(2))

endef

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)) $(SIGNOFF_LOGS); rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,lane build to GDS,$(MAKE) --no-print-directory lane-backend)
	$(call signoff_step,lane PIPE pin hold,$(MAKE) --no-print-directory lane-pipe-pin)
	@{ $(call signoff_step_sh,lane sign-off,$(SIGNOFF) run signoff/orust_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/orust_lane); } \
	   > $(SIGNOFF_LOGS)/orust_lane.log 2>&1 & lane=$$!; \
	 $(call signoff_step_sh,top build to GDS,$(MAKE) --no-print-directory top-gds); \
	 $(call signoff_step_sh,top bump sources,python3 scripts/power_sources.py $(TOP)/bumps.toml signoff/orust_pcs.toml --check); \
	 wait $$lane; cat $(SIGNOFF_LOGS)/orust_lane.log
	@{ $(call signoff_step_sh,top sign-off,$(SIGNOFF) run signoff/orust_pcs.toml -j $(SIGNOFF_JOBS) --out build/signoff/orust_pcs); } \
	   > $(SIGNOFF_LOGS)/orust_pcs.log 2>&1 & top=$$!; \
	 $(MAKE) --no-print-directory signoff-checks; wait $$top; cat $(SIGNOFF_LOGS)/orust_pcs.log
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# The own checks of make signoff, in order, on the routed databases
.PHONY: signoff-checks
signoff-checks:
	$(call signoff_step,lane floorplan check,$(MAKE) --no-print-directory check-floorplan-lane)
	$(call signoff_step,top floorplan check,$(MAKE) --no-print-directory check-floorplan-top)
	$(call signoff_step,top floorplan check on bad inputs,$(MAKE) --no-print-directory check-floorplan-bad-top)
	$(call signoff_step,hand-off views,$(MAKE) --no-print-directory views views-readback)
	$(foreach check,check-gray check-slvt check-scan check-four-state check-idle-power check-flat-timing check-clock-tree,\
	  $(call signoff_step,$(check),$(MAKE) --no-print-directory $(check)))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_FUNCTION := lock,design,bench,mutants,coverage

# Steps run in order, and the first that fails or cannot start stops the run.
define ci_step
	@echo "==== ci: $(1)"
	@$(2) || { echo "==== ci: FAILED at $(1)"; exit 1; }

endef

ci:
	$(call ci_step,function,$(SIGNOFF) run signoff/orust_pcs.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) --out build/signoff/ci_function)
	$(call ci_step,lane partition bench,$(MAKE) --no-print-directory lane-bench)
	$(call ci_step,lane partition bench on RTL faults,$(MAKE) --no-print-directory lane-bench-faults)
	$(call ci_step,lane placement,$(MAKE) --no-print-directory lane-place)
	$(call ci_step,lane scan chains,$(MAKE) --no-print-directory lane-scan)
	$(call ci_step,lane floorplan check,$(MAKE) --no-print-directory check-floorplan-lane)
	$(call ci_step,floorplan check on bad inputs,$(MAKE) --no-print-directory check-floorplan-bad)
	$(call ci_step,lane early sign-off,$(MAKE) --no-print-directory early-lane)
	$(call ci_step,top synthesis,$(MAKE) --no-print-directory top-synth)
	$(call ci_step,top early sign-off,$(MAKE) --no-print-directory early-top EARLY_LANE_VIEWS=build/ci_no_views)
	$(call ci_step,own checks on bad inputs,$(MAKE) --no-print-directory own-checks-bad)
	@echo "==== ci: passed"

FORCE:
