# ============================================================================
# orust_pcs.mk : top-level synthesis, floorplan, power grid and placement
# ============================================================================

TOP      := build/orust_pcs
TOP_LOGS := $(TOP)/logs

.PHONY: top top-synth top-floorplan top-pdn top-place clean-top

top:           top-place
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb

# The partitions and the flit store macros stay black boxes, so the top's
# netlist holds only its own logic.
TOP_TARGET_PS  := 700
TOP_BLACKBOXES := orust_lane
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

$(TOP)/1_synth.hash: $(wildcard rtl/*.sv) flow/common/synth.tcl flow/common/abc_delay.script flow/common/clock_gate.sv flow/common/platform.tcl FORCE
	$(call hash_inputs,$(TOP_TARGET_PS) $(TOP_BLACKBOXES) $(VT_FLAVOURS) $(shell $(YOSYS) -V))

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	@mkdir -p $(TOP_LOGS)
	SYNTH_TOP=orust_pcs SYNTH_SOURCES=rtl/orust_pcs.sv SYNTH_TARGET_PS=$(TOP_TARGET_PS) \
	SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_OUT=$(TOP)/reports SYNTH_NETLIST=$@ \
	  $(YOSYS) -c flow/common/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	@cat $(TOP)/reports/synth_vt.rpt

# Physical stages. The floorplan takes the partition's size from its
# abstract, and placement times the partitions by their slow-corner model.
LANE_VIEWS := $(LANE)/views/orust_lane.lef $(LANE)/views/orust_lane_ss.lib

define top_stage
$(TOP)/$(1).hash: $(2) $(3) $(COMMON_TCL) FORCE
	$$(call hash_inputs,$$(VT_FLAVOURS) $$(shell openroad -version))

$(TOP)/$(1).odb: $(TOP)/$(1).hash
	@mkdir -p $(TOP_LOGS)
	$(OPENROAD) $(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,flow/orust_pcs/floorplan.tcl,$(TOP)/1_synth.v $(LANE_VIEWS)))
$(eval $(call top_stage,3_pdn,flow/orust_pcs/pdn.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,4_place,flow/orust_pcs/place.tcl,$(TOP)/3_pdn.odb $(LANE_VIEWS) constraints/orust_pcs.func.sdc flow/common/scan_swap.tcl))

# The placement picture is drawn without a display.
$(TOP)/4_place.odb: export QT_QPA_PLATFORM := offscreen

clean-top:
	rm -rf $(TOP)
