# Back-end stages of the lre block, from the placed database to the GDS.
# Included by the Makefile after its own layout rules, whose macros these
# stages reuse.

.PHONY: cts grt route final clock-reports

# Layout stages
$(eval $(call layout,cts,cts,8_cts,$(FLOW_DIR)/7_place.odb))
$(eval $(call layout,grt,grt,9_grt,$(FLOW_DIR)/8_cts.odb))
$(eval $(call layout,route,route,10_route,$(FLOW_DIR)/9_grt.odb))
$(eval $(call layout,final,finish,11_final,$(FLOW_DIR)/10_route.odb))

$(FLOW_DIR)/11_final.def $(FLOW_DIR)/11_final.v: $(FLOW_DIR)/11_final.odb
	test -f $@

# Clock arrival per corner, one session a corner, after the trees on
# estimated wires and at the end on extracted ones
CLOCK_REPORTS := $(foreach stage,8_cts 11_final,$(foreach corner,slow fast,$(FLOW_DIR)/$(stage).clock_$(corner).rpt))

$(FLOW_DIR)/8_cts.clock_%.rpt: $(FLOW_DIR)/8_cts.odb flow/clock_report.tcl
	STAGE=8_cts CORNER=$* $(call layout_script,flow/clock_report.tcl) > $(LOG_DIR)/clock_report_8_cts_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/clock_report_8_cts_$*.log; exit 1; }

$(FLOW_DIR)/11_final.clock_%.rpt: $(FLOW_DIR)/11_final.odb flow/clock_report.tcl
	STAGE=11_final CORNER=$* EXTRACT=1 $(call layout_script,flow/clock_report.tcl) > $(LOG_DIR)/clock_report_11_final_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/clock_report_11_final_$*.log; exit 1; }

clock-reports: $(CLOCK_REPORTS)
