# ============================================================================
# backend.mk : orust_lane scan, clock tree, routing and hand-off
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: lane-backend lane-scan lane-cts lane-pipe-hold lane-route lane-final \
        lane-gds lane-reports

lane-backend:   lane-final lane-gds lane-reports lane-views $(LANE)/images/6_final.png
lane-scan:      $(LANE)/4_1_scan.odb
lane-cts:       $(LANE)/4_2_cts.odb
lane-pipe-hold: $(LANE)/4_3_pipe_hold.odb
lane-route:     $(LANE)/5_route.odb
lane-final:     $(LANE)/6_final.odb
lane-gds:       $(LANE)/6_final.gds
lane-reports:   $(LANE)/reports/6_final_ss.rpt $(LANE)/reports/6_final_ff.rpt $(LANE)/reports/6_final_tt.rpt

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

$(eval $(call lane_stage,4_1_scan,flow/orust_lane/scan.tcl,$(LANE)/4_place.odb constraints/orust_lane.func.sdc flow/common/scan_stitch.tcl))
$(eval $(call lane_stage,4_2_cts,flow/orust_lane/cts.tcl,$(LANE)/4_1_scan.odb constraints/orust_lane.func.sdc))
$(eval $(call lane_stage,4_3_pipe_hold,flow/orust_lane/pipe_hold.tcl,$(LANE)/4_2_cts.odb constraints/orust_lane.func.sdc constraints/orust_lane.pipe_pin.sdc))
$(eval $(call lane_stage,5_route,flow/orust_lane/route.tcl,$(LANE)/4_3_pipe_hold.odb constraints/orust_lane.func.sdc))
$(eval $(call lane_stage,6_final,flow/orust_lane/final.tcl,$(LANE)/5_route.odb))

$(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/6_final_gds.hash: $(LANE)/6_final.def flow/common/stream_gds.py FORCE
	$(call hash_inputs,$(LANE_LEFS) $(LANE_CELL_GDS) $(shell klayout -v))

$(LANE)/6_final.gds: $(LANE)/6_final_gds.hash
	$(call stream_gds,orust_lane,$(LANE_LEFS),$(LANE_CELL_GDS),,$(LANE_LOGS))

$(LANE)/images/6_final.png: $(LANE)/6_final.gds flow/common/gds_image.py
	$(call gds_picture,300,580,$(LANE_LOGS))

# ----------------------------------------------------------------------------
# Routed reports and views
# ----------------------------------------------------------------------------

$(LANE)/reports/6_final_%.rpt: $(LANE)/6_final.spef flow/orust_lane/final_report.tcl constraints/orust_lane.func.sdc $(COMMON_TCL)
	REPORT_CORNER=$* $(OPENROAD) flow/orust_lane/final_report.tcl > $(LANE_LOGS)/6_report_$*.log 2>&1 || { tail -20 $(LANE_LOGS)/6_report_$*.log; exit 1; }

# The views and the pin-referenced PIPE check read the routed database.
$(LANE)/views/views.hash: $(LANE)/6_final.odb $(LANE)/6_final.spef
lane-pipe-pin: $(LANE)/6_final.spef
