# Release 1.4.1: ECO 2 in metal only, on the routed database of release 1.4
# Included by the Makefile after the back end, whose macros it reuses.

.PHONY: eco2-sources eco2-synth eco2 eco2-gds eco2-equivalence eco2-views eco2-check-views \
        eco2-picture eco2-clock-reports eco2-interface-reports eco2-gate-reports eco2-check-floorplan \
        eco2-scan-sim eco2-xreset-sim eco2-check-clock-tree eco2-check-cells eco2-check-pins \
        eco2-bench eco2-bench-1200 eco2-bench-latencies eco2-mutants

# The synthesis and equivalence check of the patched copy run in a make of
# their own, with the flow folder and RTL files of the copy, and read none
# of the rules below but this one.
ifdef ECO2_INNER

.PHONY: eco2-equivalence-inner
eco2-equivalence-inner: EQUIV_DIR = $(FLOW_DIR)/equivalence-eco2
eco2-equivalence-inner:
	$(equivalence)

else

ECO2_DIR  ?= build/eco2
ECO2_SRC  := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
# The flow folder of release 1.4, fixed here, since the ECO rules set
# FLOW_DIR to their own folder
ECO2_BASE := $(or $(ECO2_BASE),$(FLOW_DIR))

# Patched copy of the RTL, cells, model and testbench
# The patches apply to release 1.4's files, which stay as they are.
ECO2_PATCHES   := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO2_ORIGINALS := $(sort $(wildcard rtl/*.sv cells/*.sv tb/*.sv tb/*.rst tb/macros/*.sv tb/cells/*.sv model/*.sv))

ECO2_SAVED_HASH_DIR := $(HASH_DIR)
HASH_DIR := $(ECO2_DIR)/hash
$(eval $(call input_hash,eco2_sources,$(ECO2_PATCHES) $(ECO2_ORIGINALS),,eco2_apply))
HASH_DIR := $(ECO2_SAVED_HASH_DIR)

define eco2_apply
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_ORIGINALS) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_SRC) --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $(ECO2_SRC)/.applied
endef

$(ECO2_SRC)/.applied: $(ECO2_DIR)/hash/eco2_sources.md5
	$(eco2_apply)

eco2-sources: $(ECO2_SRC)/.applied

ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

# Synthesis of the patched copy, the reference for equivalence only
$(ECO2_FLOW)/1_synth/lre.v: $(ECO2_SRC)/.applied
	$(MAKE) --no-print-directory ECO2_INNER=1 FLOW_DIR=$(ECO2_FLOW) RTL_FILES="$(ECO2_RTL_FILES)" $@

eco2-synth: $(ECO2_FLOW)/1_synth/lre.v

# ECO stage
# Its inputs are the routed database of release 1.4 and the scripts. The
# change is written in the stage script itself.
ECO2_STAGE_INPUTS := flow/eco2.tcl flow/settings.tcl flow/reports.tcl $(FLOW_CONSTRAINTS) $(ECO2_BASE)/12_eco.odb

ECO2_SAVED_HASH_DIR := $(HASH_DIR)
HASH_DIR := $(ECO2_DIR)/hash
$(eval $(call input_hash,13_eco2,$(ECO2_STAGE_INPUTS),,eco2_stage))
HASH_DIR := $(ECO2_SAVED_HASH_DIR)

define eco2_stage
	mkdir -p $(ECO2_FLOW)/logs
	ECO2_BASE=$(ECO2_BASE) $(call layout_stage,eco2)
endef

$(ECO2_FLOW)/13_eco2.odb: private FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/13_eco2.odb: $(ECO2_DIR)/hash/13_eco2.md5
	$(eco2_stage)

$(ECO2_FLOW)/13_eco2.def $(ECO2_FLOW)/13_eco2.v $(ECO2_FLOW)/13_eco2.spares $(ECO2_FLOW)/13_eco2.registers: $(ECO2_FLOW)/13_eco2.odb
	test -f $@

eco2: $(ECO2_FLOW)/13_eco2.odb

# GDS, streamed as release 1.4's
$(ECO2_FLOW)/13_eco2.gds: $(ECO2_FLOW)/13_eco2.def flow/gds.py
	klayout -zz -rd def_file=$< -rd out_file=$@ -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd empty_cells="fakeram_*" \
	  -r flow/gds.py > $(ECO2_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO2_FLOW)/logs/gds.log; exit 1; }

eco2-gds: $(ECO2_FLOW)/13_eco2.gds

# Equivalence of the ECO netlist with the patched RTL
# The checker is given a copy of the netlist in which the spare flop takes
# the name of the RTL register that it holds. Without that pairing its
# search had not ended after 18 minutes, against half a minute with it. A
# wrong pairing fails the proof.
eco2-equivalence: $(ECO2_FLOW)/13_eco2.v $(ECO2_FLOW)/13_eco2.registers $(ECO2_FLOW)/1_synth/lre.v scripts/eco_register_names.py
	python3 scripts/eco_register_names.py --pairs $(ECO2_FLOW)/13_eco2.registers --reference $(ECO2_FLOW)/1_synth/lre.v \
	  $(ECO2_FLOW)/13_eco2.v $(ECO2_FLOW)/13_eco2.registers.v
	$(MAKE) --no-print-directory ECO2_INNER=1 FLOW_DIR=$(ECO2_FLOW) RTL_FILES="$(ECO2_RTL_FILES)" \
	  EQUIV_NETLIST=$(ECO2_FLOW)/13_eco2.registers.v eco2-equivalence-inner

# Hand-off views of release 1.4.1, written as those of 1.4 are, in a make
# of its own on the ECO database. The LEF must stay release 1.1's, and the
# models must equal the committed ones of 1.4.1.
ECO2_VIEWS_DIR := build/views-eco2
ECO2_VIEWS = $(MAKE) --no-print-directory ECO2_INNER=1 FLOW_DIR=$(ECO2_FLOW) VIEWS_STAGE=13_eco2 \
               VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_COMMITTED=views/eco2

eco2-views: $(ECO2_FLOW)/13_eco2.odb $(ECO2_FLOW)/13_eco2.gds
	$(ECO2_VIEWS) views

eco2-check-views: eco2-views
	$(ECO2_VIEWS) check-views

eco2-check-grade-views: eco2-views
	$(ECO2_VIEWS) check-grade-views

# Own checks and reports on the ECO layout and netlist
ECO2_CHECKS := $(ECO2_DIR)/checks

$(ECO2_FLOW)/final.png: $(ECO2_FLOW)/13_eco2.def flow/picture.tcl
	FLOW_DIR=$(ECO2_FLOW) PICTURE_STAGE=13_eco2 PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO2_FLOW)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/picture.log; exit 1; }

# The change's spares and wires over the register block, for the run record
$(ECO2_FLOW)/eco2_cells.png: $(ECO2_FLOW)/13_eco2.def $(ECO2_FLOW)/13_eco2.spares flow/eco2_picture.tcl
	FLOW_DIR=$(ECO2_FLOW) PICTURE_STAGE=13_eco2 PICTURE=$@ SPARES=$(ECO2_FLOW)/13_eco2.spares QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/eco2_picture.tcl > $(ECO2_FLOW)/logs/eco2_picture.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/eco2_picture.log; exit 1; }

eco2-picture: $(ECO2_FLOW)/final.png $(ECO2_FLOW)/eco2_cells.png

# Shapes that differ between the GDS of 1.4 and of 1.4.1, per layer: the
# masks to be made again
$(ECO2_FLOW)/13_eco2.layers.rpt: $(ECO2_BASE)/12_eco.gds $(ECO2_FLOW)/13_eco2.gds scripts/gds_layers.py
	python3 scripts/gds_layers.py --self-test
	python3 scripts/gds_layers.py --layer-properties $(KIT_DIR)/KLayout/asap7.lyp $(ECO2_BASE)/12_eco.gds $(ECO2_FLOW)/13_eco2.gds > $@.new
	mv $@.new $@

eco2-layers: $(ECO2_FLOW)/13_eco2.layers.rpt

ECO2_CLOCK_REPORTS := $(foreach corner,slow fast,$(ECO2_FLOW)/13_eco2.clock_$(corner).rpt)

$(ECO2_FLOW)/13_eco2.clock_%.rpt: private FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/13_eco2.clock_%.rpt: $(ECO2_FLOW)/13_eco2.odb flow/clock_report.tcl
	STAGE=13_eco2 CORNER=$* EXTRACT=1 $(call layout_stage,clock_report)
	test -s $@

eco2-clock-reports: $(ECO2_CLOCK_REPORTS)

ECO2_INTERFACE_REPORTS := $(foreach corner,slow fast,$(ECO2_FLOW)/13_eco2.interfaces_$(corner).rpt \
                            $(ECO2_FLOW)/13_eco2.interfaces_1200_$(corner).rpt)

$(ECO2_FLOW)/13_eco2.interfaces_1200_%.rpt: private FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/13_eco2.interfaces_1200_%.rpt: $(ECO2_FLOW)/13_eco2.odb flow/interface_report.tcl constraints/lre_1200_func.sdc
	STAGE=13_eco2 CORNER=$* SDC=constraints/lre_1200_func.sdc REPORT=$@ $(call layout_stage,interface_report)
	test -s $@

$(ECO2_FLOW)/13_eco2.interfaces_%.rpt: private FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/13_eco2.interfaces_%.rpt: $(ECO2_FLOW)/13_eco2.odb flow/interface_report.tcl constraints/lre_func.sdc
	STAGE=13_eco2 CORNER=$* SDC=constraints/lre_func.sdc REPORT=$@ $(call layout_stage,interface_report)
	test -s $@

eco2-interface-reports: $(ECO2_INTERFACE_REPORTS)

ECO2_GATE_REPORTS := $(foreach sdc,$(GATE_SDCS),$(foreach corner,slow fast,$(ECO2_FLOW)/13_eco2.gates_$(sdc)_$(corner).rpt))

$(ECO2_FLOW)/13_eco2.gates_%.rpt: private FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/13_eco2.gates_%.rpt: $(ECO2_FLOW)/13_eco2.odb flow/gate_report.tcl $(wildcard constraints/*.sdc)
	STAGE=13_eco2 EXTRACT=1 CORNER=$(lastword $(subst _, ,$*)) SDC=constraints/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*).sdc \
	  REPORT=$@.new $(call layout_stage,gate_report)
	mv $@.new $@

eco2-gate-reports: $(ECO2_GATE_REPORTS)

# The ECO's own paths at both grades, in func mode at SS and FF, one
# session a grade and corner
ECO2_PATH_REPORTS := $(foreach grade,lre lre_1200,$(foreach corner,slow fast,$(ECO2_FLOW)/13_eco2.paths_$(grade)_$(corner).rpt))

$(ECO2_FLOW)/13_eco2.paths_%.rpt: private FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/13_eco2.paths_%.rpt: $(ECO2_FLOW)/13_eco2.odb $(ECO2_FLOW)/13_eco2.spares flow/eco2_paths.tcl $(wildcard constraints/*.sdc)
	STAGE=13_eco2 CORNER=$(lastword $(subst _, ,$*)) SDC=constraints/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)_func.sdc \
	  SPARES=$(ECO2_FLOW)/13_eco2.spares REPORT=$@.new $(call layout_stage,eco2_paths)
	mv $@.new $@

eco2-path-reports: $(ECO2_PATH_REPORTS)

# The floorplan check of 1.4.1 takes the ECO stage's list of the spares
# that it reconnected and the version 0x03
eco2-check-floorplan: $(ECO2_FLOW)/13_eco2.def $(ECO2_FLOW)/13_eco2.spares $(ECO2_SRC)/.applied
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --flow-dir $(ECO2_BASE) --final $(ECO2_FLOW)/13_eco2.def \
	  --eco-spares $(ECO2_FLOW)/13_eco2.spares --version 0x03 --rtl-dir $(ECO2_SRC)/rtl

# The STATUS[3] flop stays out of the chains, which are release 1.4's
eco2-scan-sim: $(ECO2_FLOW)/13_eco2.v
	SIMULATOR='$(CHECK_SIMULATOR)' SCAN_NETLIST=$(ECO2_FLOW)/13_eco2.v SCAN_CHAINS=$(ECO2_BASE)/6_stitch.chains \
	  SCAN_OUT=$(ECO2_CHECKS)/scan tests/scan/run.sh

eco2-xreset-sim: $(ECO2_SRC)/.applied
	SIMULATOR='$(CHECK_SIMULATOR)' RTL_FILES='$(ECO2_RTL_FILES)' XRESET_OUT=$(ECO2_CHECKS)/xreset tests/xreset/run.sh

eco2-check-clock-tree: $(ECO2_FLOW)/13_eco2.def
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_INPUT=$(ECO2_FLOW)/13_eco2.def CHECKS_DIR=$(ECO2_CHECKS)

eco2-check-cells: $(ECO2_FLOW)/13_eco2.def
	$(MAKE) --no-print-directory check-cells CELLS_DEF=$(ECO2_FLOW)/13_eco2.def CHECKS_DIR=$(ECO2_CHECKS)

eco2-check-pins: $(ECO2_FLOW)/13_eco2.def
	$(MAKE) --no-print-directory check-pins PINS_LAYOUT=$(ECO2_FLOW)/13_eco2.def CHECKS_DIR=$(ECO2_CHECKS)

# Hand mutants of the change, which the patched bench must catch, since
# none of sign-off's drawn mutants falls in it. An unchanged copy must
# survive first.
eco2-mutants: $(ECO2_SRC)/.applied tests/eco2_mutants/run.py
	python3 tests/eco2_mutants/run.py --self-test --source $(ECO2_SRC) --work $(ECO2_DIR)/mutants
	python3 tests/eco2_mutants/run.py --source $(ECO2_SRC) --work $(ECO2_DIR)/mutants

# Bench, coverage and mutants of the patched copy at 1.125 GHz, and its
# bench at 1.2 GHz
ECO2_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ECO2_BENCH_1200_CHECKS ?= lock,design,bench,coverage,mutants

eco2-bench: $(ECO2_SRC)/.applied
	signoff run signoff/lre_eco2.toml --only $(ECO2_BENCH_CHECKS) -j 4 --out build/signoff-eco2-bench

eco2-bench-1200: $(ECO2_SRC)/.applied
	signoff run signoff/lre_eco2_1200.toml --only $(ECO2_BENCH_1200_CHECKS) -j 4 --out build/signoff-eco2-1200-bench

# The whole four-state bench of the patched copy at both grade periods,
# which alone times the two fixed latencies
ECO2_BENCH_FILES = $(ECO2_SRC)/rtl/lre_pkg.sv $(filter-out %/lre_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))) \
                   $(sort $(wildcard $(ECO2_SRC)/tb/macros/*.sv)) $(sort $(wildcard $(ECO2_SRC)/tb/cells/*.sv $(ECO2_SRC)/cells/*.sv)) \
                   $(sort $(wildcard $(ECO2_SRC)/model/*.sv)) $(sort $(wildcard $(ECO2_SRC)/tb/*.sv))

eco2-bench-latencies: $(ECO2_SRC)/.applied
	$(MAKE) --no-print-directory bench-latencies BENCH_DIR=$(ECO2_DIR)/bench-four-state BENCH_FILES="$(ECO2_BENCH_FILES)" \
	  $(if $(ECO2_BENCH_TESTS),BENCH_TESTS="$(ECO2_BENCH_TESTS)")

endif
