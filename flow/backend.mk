# Back-end stages of the lre block, from the placed database to the GDS.
# Included by the Makefile after its own layout rules, whose macros these
# stages reuse.

.PHONY: cts grt route final eco gds final-picture clock-reports interface-reports gate-reports

# Layout stages
$(eval $(call layout,cts,cts,8_cts,$(FLOW_DIR)/7_place.odb))
$(eval $(call layout,grt,grt,9_grt,$(FLOW_DIR)/8_cts.odb))
$(eval $(call layout,route,route,10_route,$(FLOW_DIR)/9_grt.odb))
$(eval $(call layout,final,finish,11_final,$(FLOW_DIR)/10_route.odb))
$(eval $(call layout,eco,eco,12_eco,$(FLOW_DIR)/11_final.odb))

$(FLOW_DIR)/11_final.def $(FLOW_DIR)/11_final.v: $(FLOW_DIR)/11_final.odb
	test -f $@

$(FLOW_DIR)/12_eco.def $(FLOW_DIR)/12_eco.v: $(FLOW_DIR)/12_eco.odb
	test -f $@

# Clock arrival per corner, one session a corner, after the trees on
# estimated wires and at the end on extracted ones
CLOCK_REPORTS := $(foreach stage,8_cts 12_eco,$(foreach corner,slow fast,$(FLOW_DIR)/$(stage).clock_$(corner).rpt))

$(FLOW_DIR)/8_cts.clock_%.rpt: $(FLOW_DIR)/8_cts.odb flow/clock_report.tcl
	STAGE=8_cts CORNER=$* $(call layout_stage,clock_report)
	test -s $@

$(FLOW_DIR)/12_eco.clock_%.rpt: $(FLOW_DIR)/12_eco.odb flow/clock_report.tcl
	STAGE=12_eco CORNER=$* EXTRACT=1 $(call layout_stage,clock_report)
	test -s $@

clock-reports: $(CLOCK_REPORTS)

# Worst slack of each interface in the func mode of each grade, one session
# a corner. The 1.125 GHz reports keep their release names.
INTERFACE_REPORTS := $(foreach corner,slow fast,$(FLOW_DIR)/12_eco.interfaces_$(corner).rpt \
                       $(FLOW_DIR)/12_eco.interfaces_1200_$(corner).rpt)

$(FLOW_DIR)/12_eco.interfaces_1200_%.rpt: $(FLOW_DIR)/12_eco.odb flow/interface_report.tcl constraints/lre_1200_func.sdc
	CORNER=$* SDC=constraints/lre_1200_func.sdc REPORT=$@ $(call layout_stage,interface_report)
	test -s $@

$(FLOW_DIR)/12_eco.interfaces_%.rpt: $(FLOW_DIR)/12_eco.odb flow/interface_report.tcl constraints/lre_func.sdc
	CORNER=$* SDC=constraints/lre_func.sdc REPORT=$@ $(call layout_stage,interface_report)
	test -s $@

interface-reports: $(INTERFACE_REPORTS)

# Enable setup and hold of the power-saving clock gates in each mode of
# each grade, one session a mode and corner
GATE_SDCS := lre_func lre_shift lre_capture lre_1200_func lre_1200_shift lre_1200_capture
GATE_REPORTS := $(foreach sdc,$(GATE_SDCS),$(foreach corner,slow fast,$(FLOW_DIR)/12_eco.gates_$(sdc)_$(corner).rpt))

$(FLOW_DIR)/12_eco.gates_%.rpt: $(FLOW_DIR)/12_eco.odb flow/gate_report.tcl $(wildcard constraints/*.sdc)
	STAGE=12_eco EXTRACT=1 CORNER=$(lastword $(subst _, ,$*)) SDC=constraints/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*).sdc \
	  REPORT=$@.new $(call layout_stage,gate_report)
	mv $@.new $@

.PHONY: gate-reports
gate-reports: $(GATE_REPORTS)
# GDS
# The routed DEF is streamed by KLayout with the kit's layer map, and each
# standard cell takes its layout from the kit. The SRAM macros have no
# layout in the kit and stay empty cells.
KIT_DIR     = $(FLOW_HOME)/platforms/asap7
GDS_LEFS    = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x128 fakeram_256x64,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS   = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/12_eco.gds: $(FLOW_DIR)/12_eco.def flow/gds.py
	klayout -zz -rd def_file=$< -rd out_file=$@ -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd empty_cells="fakeram_*" \
	  -r flow/gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/12_eco.gds

# Routed picture
$(FLOW_DIR)/final.png: $(FLOW_DIR)/12_eco.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) PICTURE_STAGE=12_eco PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

final-picture: $(FLOW_DIR)/final.png
