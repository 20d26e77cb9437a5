# Back-end stages of the lre block, from the placed database to the GDS.
# Included by the Makefile after its own layout rules, whose macros these
# stages reuse.

.PHONY: cts grt clock-reports

# Layout stages
$(eval $(call layout,cts,cts,8_cts,$(FLOW_DIR)/7_place.odb))
$(eval $(call layout,grt,grt,9_grt,$(FLOW_DIR)/8_cts.odb))

# Clock arrival per corner, one session a corner
CLOCK_REPORTS := $(foreach corner,slow fast,$(FLOW_DIR)/8_cts.clock_$(corner).rpt)

$(FLOW_DIR)/8_cts.clock_%.rpt: $(FLOW_DIR)/8_cts.odb flow/clock_report.tcl
	STAGE=8_cts CORNER=$* $(call layout_script,flow/clock_report.tcl) > $(LOG_DIR)/clock_report_8_cts_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/clock_report_8_cts_$*.log; exit 1; }

clock-reports: $(CLOCK_REPORTS)
