# ECO 1 of release 1.2, on the routed database of release 1.1
# Included by the Makefile after the back end, whose macros it reuses.

.PHONY: eco1-sources eco1-synth eco1 eco1-gds eco1-views eco1-check-views eco1-equivalence \
        eco1-picture eco1-clock-reports eco1-interface-reports eco1-check-floorplan eco1-scan-sim \
        eco1-xreset-sim eco1-check-clock-tree eco1-check-cells eco1-bench eco1-unit

# The synthesis and the equivalence check of the patched copy run in a make
# of its own, with the flow folder and RTL files of the copy, and read none
# of the rules below but this one.
ifdef ECO1_INNER

.PHONY: eco1-equivalence-inner
eco1-equivalence-inner: EQUIV_DIR = $(FLOW_DIR)/equivalence-eco1
eco1-equivalence-inner:
	$(equivalence)

else

ECO1_DIR     ?= build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_FLOW    := $(ECO1_DIR)/flow
# The flow folder of release 1.1, fixed here: the ECO rules set FLOW_DIR to
# their own folder
ECO1_BASE    := $(or $(ECO1_BASE),$(FLOW_DIR))
ECO1_PATCHES := eco/rtl.patch eco/tb.patch

# Patched copy of the RTL, testbench and model
# The patches apply to the released files, which stay as they are.
ECO1_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/macros/*.sv tb/cells/*.sv model/*.sv))

ECO1_SAVED_HASH_DIR := $(HASH_DIR)
HASH_DIR := $(ECO1_DIR)/hash
$(eval $(call input_hash,eco1_sources,$(ECO1_PATCHES) $(ECO1_ORIGINALS),,eco1_apply))
HASH_DIR := $(ECO1_SAVED_HASH_DIR)

define eco1_apply
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_ORIGINALS) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SRC) --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $(ECO1_SRC)/.applied
endef

$(ECO1_SRC)/.applied: $(ECO1_DIR)/hash/eco1_sources.md5
	$(eco1_apply)

eco1-sources: $(ECO1_SRC)/.applied

ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

# Synthesis of the patched copy, with the project's synthesis script, in a
# flow folder of its own
$(ECO1_FLOW)/1_synth/lre.v: $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory ECO1_INNER=1 FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL_FILES)" $@

eco1-synth: $(ECO1_FLOW)/1_synth/lre.v

# Logic patch
# The registers whose next state the change alters. New registers are found
# by name.
ECO1_CHANGED := 'u_regions.reg_rdata*' 'u_regions.reg_status*' 'u_scheduler.restart_q*'
ECO1_LEFS     = $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef

ECO1_LIBERTY  = $(sort $(wildcard $(foreach vt,RVT LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

ECO1_PATCH_INPUTS := $(ECO1_FLOW)/1_synth/lre.v $(ECO1_BASE)/12_eco.v scripts/eco_cones.py

ECO1_SAVED_HASH_DIR := $(HASH_DIR)
HASH_DIR := $(ECO1_DIR)/hash
$(eval $(call input_hash,13_eco1_patch,$(ECO1_PATCH_INPUTS),changed=$(ECO1_CHANGED),eco1_patch))
HASH_DIR := $(ECO1_SAVED_HASH_DIR)

define eco1_patch
	python3 scripts/eco_cones.py --new $(ECO1_FLOW)/1_synth/lre.v --base $(ECO1_BASE)/12_eco.v \
	  --lef $(ECO1_LEFS) --liberty $(ECO1_LIBERTY) --changed $(ECO1_CHANGED) \
	  --tcl $(ECO1_FLOW)/13_eco1.patch.tcl.new --report $(ECO1_FLOW)/13_eco1.patch.rpt
	mv $(ECO1_FLOW)/13_eco1.patch.tcl.new $(ECO1_FLOW)/13_eco1.patch.tcl
endef

$(ECO1_FLOW)/13_eco1.patch.tcl: $(ECO1_DIR)/hash/13_eco1_patch.md5
	$(eco1_patch)

# ECO stage
# Its inputs are the routed database of release 1.1, the patch and the
# scripts. The flow's own settings are read but not changed.
ECO1_STAGE_INPUTS := flow/eco1.tcl flow/settings.tcl flow/reports.tcl $(FLOW_CONSTRAINTS) \
                     $(ECO1_BASE)/12_eco.odb $(ECO1_BASE)/6_stitch.chains $(ECO1_FLOW)/13_eco1.patch.tcl

ECO1_SAVED_HASH_DIR := $(HASH_DIR)
HASH_DIR := $(ECO1_DIR)/hash
$(eval $(call input_hash,13_eco1,$(ECO1_STAGE_INPUTS),,eco1_stage))
HASH_DIR := $(ECO1_SAVED_HASH_DIR)

define eco1_stage
	mkdir -p $(ECO1_FLOW)/logs
	ECO1_BASE=$(ECO1_BASE) ECO1_PATCH=$(ECO1_FLOW)/13_eco1.patch.tcl ECO1_CHAINS=$(ECO1_BASE)/6_stitch.chains \
	  $(call layout_stage,eco1)
endef

$(ECO1_FLOW)/13_eco1.odb: private FLOW_DIR := $(ECO1_FLOW)
$(ECO1_FLOW)/13_eco1.odb: $(ECO1_DIR)/hash/13_eco1.md5
	$(eco1_stage)

$(ECO1_FLOW)/13_eco1.def $(ECO1_FLOW)/13_eco1.v $(ECO1_FLOW)/13_eco1.chains: $(ECO1_FLOW)/13_eco1.odb
	test -f $@

eco1: $(ECO1_FLOW)/13_eco1.odb

# GDS, streamed as the release's
$(ECO1_FLOW)/13_eco1.gds: $(ECO1_FLOW)/13_eco1.def flow/gds.py
	klayout -zz -rd def_file=$< -rd out_file=$@ -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd empty_cells="fakeram_*" \
	  -r flow/gds.py > $(ECO1_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO1_FLOW)/logs/gds.log; exit 1; }

eco1-gds: $(ECO1_FLOW)/13_eco1.gds


# Equivalence of the ECO netlist with the patched RTL
eco1-equivalence: $(ECO1_FLOW)/13_eco1.v $(ECO1_FLOW)/1_synth/lre.v
	$(MAKE) --no-print-directory ECO1_INNER=1 FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL_FILES)" \
	  EQUIV_NETLIST=$(ECO1_FLOW)/13_eco1.v eco1-equivalence-inner

# Frozen table exceptions
# The sign-off configuration includes the committed list, which must be the
# one that this ECO run gives: its new flops and lockup latches, which join
# the clock tree, and the start cells that it removed.
ECO1_FROZEN := signoff/lre_eco1.frozen.toml

$(ECO1_FLOW)/lre_eco1.frozen.toml: $(ECO1_FLOW)/13_eco1.odb
	{ echo "# Generated by flow/eco1.mk from the ECO stage's list $(ECO1_FLOW)/13_eco1.except:"; \
	  echo "# new flops and lockup latches, then removed start cells. Rebuild with make eco1-frozen-list."; \
	  echo "[frozen]"; echo "except = ["; sed 's/.*/  "&",/' $(ECO1_FLOW)/13_eco1.except; echo "]"; } > $@.new
	mv $@.new $@

eco1-frozen-list: $(ECO1_FLOW)/lre_eco1.frozen.toml
	cp $< $(ECO1_FROZEN)

eco1-check-frozen: $(ECO1_FLOW)/lre_eco1.frozen.toml
	cmp $< $(ECO1_FROZEN)

# Hand-off views of release 1.2, written as those of 1.1 are, in a make of
# its own on the ECO database
ECO1_VIEWS_DIR := build/views-eco1

eco1-views: $(ECO1_FLOW)/13_eco1.odb $(ECO1_FLOW)/13_eco1.gds
	$(MAKE) --no-print-directory ECO1_INNER=1 FLOW_DIR=$(ECO1_FLOW) VIEWS_STAGE=13_eco1 VIEWS_DIR=$(ECO1_VIEWS_DIR) views

# The LEF must be release 1.1's, so that the top's floorplan stays, and the
# Liberty must equal the committed views of 1.2
eco1-check-views: eco1-views
	python3 scripts/check_views.py --self-test
	python3 scripts/check_views.py --views-dir $(ECO1_VIEWS_DIR)
	cmp $(ECO1_VIEWS_DIR)/lre.lef views/lre.lef
	cmp $(ECO1_VIEWS_DIR)/lre_ss.lib views/eco1/lre_ss.lib
	cmp $(ECO1_VIEWS_DIR)/lre_ff.lib views/eco1/lre_ff.lib

# Own checks on the ECO layout and netlist
ECO1_CHECKS := $(ECO1_DIR)/checks

$(ECO1_FLOW)/final.png: $(ECO1_FLOW)/13_eco1.def flow/picture.tcl
	FLOW_DIR=$(ECO1_FLOW) PICTURE_STAGE=13_eco1 PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO1_FLOW)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/picture.log; exit 1; }

# The ECO's own cells over the layout, for its run record
$(ECO1_FLOW)/eco1_cells.png: $(ECO1_FLOW)/13_eco1.def flow/eco1_picture.tcl
	FLOW_DIR=$(ECO1_FLOW) PICTURE_STAGE=13_eco1 PICTURE=$@ ECO1_EXCEPT=$(ECO1_FLOW)/13_eco1.except QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/eco1_picture.tcl > $(ECO1_FLOW)/logs/eco1_picture.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/eco1_picture.log; exit 1; }

eco1-picture: $(ECO1_FLOW)/final.png $(ECO1_FLOW)/eco1_cells.png

ECO1_CLOCK_REPORTS := $(foreach corner,slow fast,$(ECO1_FLOW)/13_eco1.clock_$(corner).rpt)

$(ECO1_FLOW)/13_eco1.clock_%.rpt: private FLOW_DIR := $(ECO1_FLOW)
$(ECO1_FLOW)/13_eco1.clock_%.rpt: $(ECO1_FLOW)/13_eco1.odb flow/clock_report.tcl
	STAGE=13_eco1 CORNER=$* EXTRACT=1 $(call layout_stage,clock_report)
	test -s $@

eco1-clock-reports: $(ECO1_CLOCK_REPORTS)

ECO1_INTERFACE_REPORTS := $(foreach corner,slow fast,$(ECO1_FLOW)/13_eco1.interfaces_$(corner).rpt)

$(ECO1_FLOW)/13_eco1.interfaces_%.rpt: private FLOW_DIR := $(ECO1_FLOW)
$(ECO1_FLOW)/13_eco1.interfaces_%.rpt: $(ECO1_FLOW)/13_eco1.odb flow/interface_report.tcl constraints/lre_func.sdc
	STAGE=13_eco1 CORNER=$* REPORT=$@ $(call layout_stage,interface_report)
	test -s $@

eco1-interface-reports: $(ECO1_INTERFACE_REPORTS)

# The floorplan check reads the starting utilization from the scan stage of
# release 1.1, and the placement and chains from the ECO
eco1-check-floorplan: $(ECO1_FLOW)/13_eco1.def $(ECO1_FLOW)/13_eco1.chains
	mkdir -p $(ECO1_CHECKS)/floorplan
	ln -sfn $(abspath $(ECO1_BASE)/4_scan.def) $(ECO1_CHECKS)/floorplan/4_scan.def
	ln -sfn $(abspath $(ECO1_FLOW)/13_eco1.def) $(ECO1_CHECKS)/floorplan/7_place.def
	ln -sfn $(abspath $(ECO1_FLOW)/13_eco1.chains) $(ECO1_CHECKS)/floorplan/6_stitch.chains
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --flow-dir $(ECO1_CHECKS)/floorplan

eco1-scan-sim: $(ECO1_FLOW)/13_eco1.v $(ECO1_FLOW)/13_eco1.chains
	SIMULATOR='$(CHECK_SIMULATOR)' SCAN_NETLIST=$(ECO1_FLOW)/13_eco1.v SCAN_CHAINS=$(ECO1_FLOW)/13_eco1.chains \
	  SCAN_OUT=$(ECO1_CHECKS)/scan tests/scan/run.sh

eco1-xreset-sim: $(ECO1_SRC)/.applied
	SIMULATOR='$(CHECK_SIMULATOR)' RTL_FILES='$(ECO1_RTL_FILES)' XRESET_OUT=$(ECO1_CHECKS)/xreset tests/xreset/run.sh

eco1-check-clock-tree: $(ECO1_FLOW)/13_eco1.def
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_INPUT=$(ECO1_FLOW)/13_eco1.def CHECKS_DIR=$(ECO1_CHECKS)

eco1-check-cells: $(ECO1_FLOW)/13_eco1.def
	$(MAKE) --no-print-directory check-cells CELLS_DEF=$(ECO1_FLOW)/13_eco1.def CHECKS_DIR=$(ECO1_CHECKS)

# Saturation of the replay counts, which no short port run reaches
eco1-unit: $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory -C tests/unit/replays

# Bench, coverage and mutants of the patched copy
eco1-bench: $(ECO1_SRC)/.applied
	signoff run signoff/lre_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-eco1-bench

endif
