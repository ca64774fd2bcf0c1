# ============================================================================
# orust_pcs.mk : top-level flow from synthesis to GDS
# ============================================================================

TOP      := build/orust_pcs
TOP_LOGS := $(TOP)/logs

.PHONY: top top-synth top-floorplan top-pdn top-place top-scan top-cts \
        top-grt top-route top-eco top-final top-gds clean-top

top:           top-place
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
top-scan:      $(TOP)/4_1_scan.odb
top-cts:       $(TOP)/4_2_cts.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_2_route.odb
top-eco:       $(TOP)/5_3_eco.odb
top-final:     $(TOP)/6_final.odb
top-gds:       $(TOP)/6_final.gds $(TOP)/images/6_final_gds.png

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
# abstract, placement times the partitions by their slow-corner model, and
# the stages from scan onwards repair against both corners.
LANE_VIEWS := $(LANE)/views/orust_lane.lef $(LANE)/views/orust_lane_ss.lib
LANE_BOTH  := $(LANE_VIEWS) $(LANE)/views/orust_lane_ff.lib
TOP_TCL    := flow/orust_pcs/top_session.tcl flow/orust_pcs/table_region.tcl
TOP_SDC    := constraints/orust_pcs.func.sdc

define top_stage
$(TOP)/$(1).hash: $(2) $(3) $(COMMON_TCL) FORCE
	$$(call hash_inputs,$$(VT_FLAVOURS) $$(shell openroad -version))

$(TOP)/$(1).odb: $(TOP)/$(1).hash
	@mkdir -p $(TOP_LOGS)
	$(OPENROAD) $(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,flow/orust_pcs/floorplan.tcl,$(TOP)/1_synth.v $(LANE_VIEWS) flow/orust_pcs/table_region.tcl))
$(eval $(call top_stage,3_pdn,flow/orust_pcs/pdn.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,4_place,flow/orust_pcs/place.tcl,$(TOP)/3_pdn.odb $(LANE_VIEWS) $(TOP_SDC) flow/common/scan_swap.tcl flow/common/spare_cells.tcl flow/orust_pcs/table_region.tcl))
$(eval $(call top_stage,4_1_scan,flow/orust_pcs/scan.tcl,$(TOP)/4_place.odb $(LANE_BOTH) $(TOP_SDC) $(TOP_TCL) flow/common/scan_stitch.tcl flow/orust_pcs/scan_order.tcl))
$(eval $(call top_stage,4_2_cts,flow/orust_pcs/cts.tcl,$(TOP)/4_1_scan.odb $(LANE_BOTH) $(TOP_SDC) $(TOP_TCL)))
$(eval $(call top_stage,5_1_grt,flow/orust_pcs/grt.tcl,$(TOP)/4_2_cts.odb $(LANE_BOTH) $(TOP_SDC) $(TOP_TCL)))
$(eval $(call top_stage,5_2_route,flow/orust_pcs/route.tcl,$(TOP)/5_1_grt.odb $(LANE_BOTH) $(TOP_TCL) flow/orust_pcs/route_checks.tcl))
$(eval $(call top_stage,5_3_eco,flow/orust_pcs/eco.tcl,$(TOP)/5_2_route.odb $(LANE_BOTH) $(TOP_SDC) $(TOP_TCL) flow/orust_pcs/extract.tcl flow/orust_pcs/route_checks.tcl))
$(eval $(call top_stage,6_final,flow/orust_pcs/final.tcl,$(TOP)/5_3_eco.odb $(LANE_BOTH) $(TOP_SDC) $(TOP_TCL)))

# The grid stage places the bumps. Their feed points stand in the top's
# sign-off configuration, written there by this target and committed.
.PHONY: top-power-sources
top-power-sources: $(TOP)/3_pdn.odb
	python3 scripts/power_sources.py $(TOP)/bumps.toml signoff/orust_pcs.toml

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------

# Streamed like the partition, with the partition's own GDS merged in. The
# platform ships no layout for the flit store macros, so they stay empty.
ASAP7       := $(FLOW_HOME)/platforms/asap7
TOP_LEFS    := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7)/lef/fakeram_256x128.lef $(abspath $(LANE)/views/orust_lane.lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/6_final_gds.hash: $(TOP)/6_final.def $(LANE)/6_final.gds flow/common/stream_gds.py FORCE
	$(call hash_inputs,$(TOP_LEFS) $(TOP_CELL_GDS) $(shell klayout -v))

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

$(TOP)/6_final.gds: $(TOP)/6_final_gds.hash
	$(call stream_gds,orust_pcs,$(TOP_LEFS),$(TOP_CELL_GDS),-rd block_gds_files=$(LANE)/6_final.gds -rd allow_empty=fakeram_256x128,$(TOP_LOGS))

$(TOP)/images/6_final_gds.png: $(TOP)/6_final.gds flow/common/gds_image.py
	$(call gds_picture,1100,960,$(TOP_LOGS))

# The pictures are drawn without a display.
$(TOP)/4_place.odb $(TOP)/6_final.odb: export QT_QPA_PLATFORM := offscreen

clean-top:
	rm -rf $(TOP)
