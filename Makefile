# Tabouret-LRE block flow

TOP       := lre
FLOW_DIR  ?= build/flow
THREADS   ?= 4
N_REGIONS ?= 4

# The kit and the stock flow's platform files, where the machine installs them
export FLOW_HOME ?= /opt/orfs/flow

LOG_DIR   := $(FLOW_DIR)/logs
HASH_DIR  := $(FLOW_DIR)/hash
EQUIV_DIR := $(FLOW_DIR)/equivalence

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan pdn scan gpl stitch place equivalence equivalence-eco model early bench \
        check-floorplan picture ci signoff clean FORCE

all: place

include tools/tools.mk

# RTL sources
# design.json lists them by pattern, package first. Without it every file
# in rtl/ is read, the package first.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import glob, json; files = []; \
  [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; \
  print(" ".join(files))')
else
RTL_FILES := $(wildcard rtl/lre_pkg.sv) $(filter-out rtl/lre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Constraints
# Until the flow constraints exist, synthesis and layout get a clock on each
# clock port, with the four clocks asynchronous to each other.
FLOW_SDC := constraints/lre_flow.sdc
ifeq ($(wildcard $(FLOW_SDC)),)
FLOW_SDC := $(FLOW_DIR)/clocks.sdc
endif
SYNTH_SDC := $(FLOW_SDC)

# The flow constraints may source shared files from constraints/. All of them
# count as inputs, except the sign-off mode files (lre_MODE.sdc,
# lre_1200_MODE.sdc and the mode bodies mode_MODE.sdc).
FLOW_CONSTRAINTS := $(FLOW_SDC) $(filter-out constraints/lre_%.sdc constraints/mode_%.sdc,$(wildcard constraints/*.sdc constraints/*.tcl))

$(FLOW_DIR)/clocks.sdc: | $(FLOW_DIR)
	printf '%s\n' \
	  'create_clock -name clk_core -period 888.889 [get_ports clk_core]' \
	  'create_clock -name clk_net -period 1280 [get_ports clk_net]' \
	  'create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]' \
	  'create_clock -name scan_clk -period 10000 [get_ports scan_clk]' \
	  'set_clock_groups -asynchronous -group clk_core -group clk_net -group clk_cfg -group scan_clk' > $@

$(FLOW_DIR) $(LOG_DIR) $(HASH_DIR):
	mkdir -p $@

# Content hashes
# A stage depends on a file holding the checksums of its inputs. The file is
# rewritten only when a checksum changes, so a new date alone reruns nothing.
# The text of the stage's recipe counts too, so a new tool option reruns it.
# $(1) stage, $(2) input files, $(3) settings that are not files, $(4) recipe
define input_hash
$$(shell mkdir -p $(HASH_DIR))
$$(file >$(HASH_DIR)/$(1).recipe,$(3) $$(value $(4)))

$(HASH_DIR)/$(1).md5: $(2) FORCE | $(HASH_DIR) $(LOG_DIR)
	@md5sum $(2) $(HASH_DIR)/$(1).recipe > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# Synthesis
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(FLOW_CONSTRAINTS)
$(eval $(call input_hash,1_synth,$(SYNTH_INPUTS),top=$(TOP) n_regions=$(N_REGIONS),synthesize))

$(FLOW_DIR)/1_synth/lre.v: $(HASH_DIR)/1_synth.md5
	$(synthesize)

synth: $(FLOW_DIR)/1_synth/lre.v

# Layout stages
# Each stage script reads the database of the one before and writes its own.
# Files that a script sources from flow/ count as its inputs too.
# $(1) target, $(2) script in flow/, $(3) saved database, $(4) input it reads
stage_sources = $(filter-out flow/settings.tcl,$(wildcard $(shell sed -n 's|^ *source \(flow/[A-Za-z0-9_]*\.tcl\).*|\1|p' flow/$(1).tcl 2>/dev/null)))

define layout
$(eval $(call input_hash,$(3),flow/$(2).tcl $(call stage_sources,$(2)) flow/settings.tcl $(FLOW_CONSTRAINTS) $(4),,layout_stage))

$(FLOW_DIR)/$(3).odb: $(HASH_DIR)/$(3).md5
	$$(call layout_stage,$(2))

$(1): $(FLOW_DIR)/$(3).odb
endef

$(eval $(call layout,floorplan,floorplan,2_floorplan,$(FLOW_DIR)/1_synth/lre.v))
$(eval $(call layout,pdn,pdn,3_pdn,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout,scan,scan_swap,4_scan,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call layout,gpl,global_place,5_gpl,$(FLOW_DIR)/4_scan.odb))
$(eval $(call layout,stitch,scan_stitch,6_stitch,$(FLOW_DIR)/5_gpl.odb))
$(eval $(call layout,place,place,7_place,$(FLOW_DIR)/6_stitch.odb))

$(FLOW_DIR)/7_place.def $(FLOW_DIR)/7_place.v: $(FLOW_DIR)/7_place.odb
	test -f $@

# Layout picture of a stage, drawn by OpenROAD
PICTURE_STAGE ?= 7_place

picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	FLOW_DIR=$(FLOW_DIR) PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl

# Equivalence of the placed and of the final netlist with the RTL
equivalence: EQUIV_NETLIST = $(FLOW_DIR)/7_place.v
equivalence: $(FLOW_DIR)/7_place.v $(FLOW_DIR)/1_synth/lre.v
	$(equivalence)

equivalence-eco: EQUIV_NETLIST = $(FLOW_DIR)/12_eco.v
equivalence-eco: EQUIV_DIR = $(FLOW_DIR)/equivalence-eco
equivalence-eco: $(FLOW_DIR)/12_eco.v $(FLOW_DIR)/1_synth/lre.v
	$(equivalence)

# Protocol models
ifneq ($(wildcard models/model.mk),)
include models/model.mk
else
model:
	@echo "model: models/model.mk is missing"; exit 1
endif

# Back end, from the placed database to the GDS
include flow/backend.mk
include flow/views.mk
include flow/power_split.mk

# The project's own checks beside sign-off
include scripts/checks.mk
include tools/bench.mk

.PHONY: occ-sim
occ-sim:
	tests/occ/run.sh

# Sign-off runs
# Configuration lre signs off the layout at 1.125 GHz, lre_1200 the same
# layout at 1.2 GHz. Each runs twelve of the bench's thirteen runs, and
# make bench-latencies runs all thirteen at both grade periods.
SIGNOFF_CONFIG := signoff/lre.toml
SIGNOFF_1200_CONFIG := signoff/lre_1200.toml

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_1200_CHECKS ?= lock,design,bench

.PHONY: bench-1200 early-1200 earlies benches unit-tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j 4 --out build/signoff-bench

bench-1200:
	signoff run $(SIGNOFF_1200_CONFIG) --only $(BENCH_1200_CHECKS) -j 4 --out build/signoff-1200-bench

early: $(FLOW_DIR)/7_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_place.def --out build/signoff-early

early-1200: $(FLOW_DIR)/7_place.def
	signoff run $(SIGNOFF_1200_CONFIG) --early $(FLOW_DIR)/7_place.def --out build/signoff-1200-early

# Both early runs side by side, each on its own thread mostly
earlies: $(FLOW_DIR)/7_place.def
	$(MAKE) --no-print-directory -j 2 --output-sync=target early early-1200

# Floorplan and scan targets, with the check's own failing case first
check-floorplan: $(FLOW_DIR)/7_place.def
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --flow-dir $(FLOW_DIR)

# The same check on the final layout, which also holds the spare cells
# unmoved and unconnected through the clock trees, routing and the ECO
.PHONY: check-floorplan-final
check-floorplan-final: $(FLOW_DIR)/12_eco.def $(FLOW_DIR)/7_place.def
	python3 scripts/check_floorplan.py --flow-dir $(FLOW_DIR) --final $(FLOW_DIR)/12_eco.def

# The whole four-state bench at both grade periods, which alone times the
# two fixed latencies, and the worst of each. The summary's bad cases first.
.PHONY: bench-latencies
bench-latencies:
	python3 scripts/bench_latencies.py --self-test
	$(MAKE) --no-print-directory bench-four-state
	python3 scripts/bench_latencies.py --dir $(BENCH_DIR) --tests "$(BENCH_TESTS)" --periods "$(BENCH_PERIODS)"

# Hand mutants of the timeout and core-reset repairs and of the TIMEOUT
# refusal, which the bench must catch, after an unchanged copy passes
.PHONY: repair-mutants
repair-mutants:
	python3 tests/repair_mutants/run.py --work build/repair-mutants

# Unit tests of single units and of races that the bench does not reach
unit-tests:
	status=0; \
	for unit in core edge replays stale_replay; do $(MAKE) --no-print-directory -C tests/unit/$$unit || status=1; done; \
	exit $$status

# The whole flow to GDS, the project's own checks, and sign-off of the layout
# at both grades. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS takes --record when the figures are to be renewed in
# runs/signoff.csv, and --release for a release.
SIGNOFF_STEPS := gds equivalence-eco views check-views check-grade-views final-picture clock-reports interface-reports gate-reports \
                 check-floorplan check-floorplan-final \
                 occ-sim scan-sim xreset-sim check-clock-tree check-cells check-pins bench-latencies bench-periods bench-long \
                 repair-mutants unit-tests \
                 power-split power-bad-cases

signoff:
	@mkdir -p build/signoff-steps
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff-steps/$$step.log 2>&1; \
	  then echo "signoff step $$step: PASS"; else echo "signoff step $$step: FAIL (build/signoff-steps/$$step.log)"; failed=1; fi; \
	done; \
	for config in $(SIGNOFF_CONFIG) $(SIGNOFF_1200_CONFIG); do \
	  signoff run $$config $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	test $$failed -eq 0

# Bench, coverage and mutants at 1.125 GHz, and the bench at 1.2 GHz, side
# by side
benches:
	$(MAKE) --no-print-directory -j 2 --output-sync=target bench bench-1200

# Continuous integration
# Every step runs and is counted. A flow stage that fails blocks the steps
# after it, which are counted as failed without being run.
CI_STEPS := benches bench-latencies bench-long repair-mutants synth floorplan pdn scan gpl stitch place equivalence earlies check-floorplan
CI_FLOW  := synth floorplan pdn scan gpl stitch place equivalence earlies check-floorplan
# The early runs hold the lock checks, so the bench runs leave them out
CI_SETTINGS := BENCH_CHECKS=design,bench,coverage,mutants BENCH_1200_CHECKS=design,bench

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; blocked=; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$blocked" ] && echo " $(CI_FLOW) " | grep -q " $$step "; then \
	    echo "CI $$step: FAIL (not run, $$blocked failed)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CI_SETTINGS) $$step > build/ci/$$step.log 2>&1; then \
	    echo "CI $$step: PASS ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "CI $$step: FAIL ($$(( $$(date +%s) - start )) s), last lines of build/ci/$$step.log:"; \
	    tail -12 build/ci/$$step.log | cut -c1-240 | sed 's/^/    /'; failed=$$((failed + 1)); \
	    case " $(filter-out equivalence earlies check-floorplan,$(CI_FLOW)) " in *" $$step "*) blocked=$$step;; esac; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR) build/signoff-bench build/signoff-1200-bench build/signoff-early build/signoff-1200-early build/ci \
	  build/bench-long build/repair-mutants
