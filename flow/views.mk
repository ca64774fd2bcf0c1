# ============================================================================
# views.mk : hand-off views of the partition and the top
# ============================================================================

.PHONY: views views-lane views-top views-readback

VIEWS_OPENROAD  := timeout 1800 openroad -no_init -no_splash -threads 4 -exit
VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift
HANDOFF_TCL     := flow/common/handoff_layout.tcl flow/common/handoff_model.tcl
HANDOFF_SDC_TCL := flow/common/handoff_sdc.tcl

LANE_HANDOFF := $(LANE)/views_handoff
TOP_HANDOFF  := $(TOP)/views_handoff

# Every view of a level, in the order the targets below build them
handoff_files = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
                $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).spef $(1)/$(2)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(2).$(mode).$(corner).sdc))

views:      views-lane views-top
views-lane: $(call handoff_files,$(LANE_HANDOFF),orust_lane)
views-top:  $(call handoff_files,$(TOP_HANDOFF),orust_pcs)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The views are written from each level's routed database as it stands.
# The databases are read here, never named as prerequisites, so that
# asking for views never starts a level's build (make lane-backend and
# make top-gds build them). The digest below changes with their content,
# and a missing database stops the target.
define handoff_inputs
$(1)/inputs.hash: FORCE
	@mkdir -p $(1)/logs
	@new=$$@.$$$$$$$$.new; \
	 { sha256sum $(3)/6_final.odb $(3)/6_final.gds $(HANDOFF_TCL) $(COMMON_TCL) \
	     constraints/$(2).func.sdc constraints/$(2).shift.sdc && openroad -version; } > $$$$new \
	 || { rm -f $$$$new; echo "FAIL  views $(2): a routed input is missing"; exit 1; }; \
	 if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of the $(2) views changed"; fi
endef

$(eval $(call handoff_inputs,$(LANE_HANDOFF),orust_lane,$(LANE)))
$(eval $(call handoff_inputs,$(TOP_HANDOFF),orust_pcs,$(TOP)))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# GDS. Both levels' GDS is already merged, the lane's with the standard
# cells and the top's with the partition's as well.
#
# Abstract, netlist and parasitics come from one session, written to the
# SS SPEF first. Each Liberty model comes from a session of its own with
# one corner loaded, since with several loaded the fast model takes the
# slow clock-to-output.
#
# Each SDC is the project's, evaluated on the routed level at one corner
# and written with every port delay as a number (NAME.MODE.CORNER.sdc).
define handoff_level
$(1)/$(2).gds: $(1)/inputs.hash
	cp $(3)/6_final.gds $$@

$(1)/$(2)_ss.spef: $(1)/inputs.hash
	VIEW_LEVEL=$(2) $(VIEWS_OPENROAD) flow/common/handoff_layout.tcl > $(1)/logs/layout.log 2>&1 \
	  || { tail -20 $(1)/logs/layout.log; exit 1; }

$(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_tt.spef $(1)/$(2)_ff.spef: $(1)/$(2)_ss.spef ;

$(1)/$(2)_%.lib: $(1)/$(2)_%.spef $(4)
	VIEW_LEVEL=$(2) VIEW_CORNER=$$* $(VIEWS_OPENROAD) flow/common/handoff_model.tcl > $(1)/logs/model_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/model_$$*.log; exit 1; }

$(1)/$(2).%.sdc: $(1)/$(2)_ss.spef $(HANDOFF_SDC_TCL) $(5)
	VIEW_LEVEL=$(2) VIEW_MODE=$$(basename $$*) VIEW_CORNER=$$(subst .,,$$(suffix $$*)) \
	  $(VIEWS_OPENROAD) $(HANDOFF_SDC_TCL) > $(1)/logs/sdc_$$(subst .,_,$$*).log 2>&1 \
	  || { tail -20 $(1)/logs/sdc_$$(subst .,_,$$*).log; exit 1; }
endef

# The top's models and SDC time each partition by the partition's model of
# the same corner.
$(eval $(call handoff_level,$(LANE_HANDOFF),orust_lane,$(LANE)))
$(eval $(call handoff_level,$(TOP_HANDOFF),orust_pcs,$(TOP),$(LANE_HANDOFF)/orust_lane_%.lib,\
  $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/orust_lane_$(corner).lib)))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read back by the tool that consumes it, and the target
# fails on the first error of either level.
views-readback:
	@failed=0; for level in orust_lane orust_pcs; do \
	  scripts/views_readback.sh $$level || failed=1; \
	done; exit $$failed
