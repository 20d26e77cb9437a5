# The project's own checks beside sign-off: scan shift, reset in four
# states, clock tree figures, threshold flavours, utilization and pins

FLOW_DIR   ?= build/flow
CHECKS_DIR := build/checks
CHECK_THREADS ?= 4

# Inputs
# Scan, trees and cells are judged on the ECO layout, whose clock wires are
# extracted. Any stage from the clock trees on can stand in for it.
SCAN_NETLIST     ?= $(FLOW_DIR)/12_eco.v
SCAN_CHAINS      ?= $(FLOW_DIR)/6_stitch.chains
CLOCK_TREE_INPUT ?= $(FLOW_DIR)/12_eco.def
CELLS_DEF        ?= $(FLOW_DIR)/12_eco.def
PINS_LAYOUT      ?= $(FLOW_DIR)/12_eco.def

# The simulator's command line is kept with the other tool commands
CHECK_SIMULATOR = $(MAKE) -s --no-print-directory -f tools/checks.mk check-simulation CHECK_SIM_THREADS=$(CHECK_THREADS)

CLOCK_TREE = timeout 1800 openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl

.PHONY: scan-sim xreset-sim check-clock-tree check-cells check-pins

# Each check first runs its bad case from tests/cases, which must fail with
# the miss it was written for. $(1) log, $(2) text of the miss, $(3) command
define failing_case
	@mkdir -p $(CHECKS_DIR)
	@$(3) > $(1) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(1); then \
	  echo "bad case fails as expected: $$(grep -m 1 '$(2)' $(1))"; \
	else \
	  echo "bad case: exit $$status without '$(2)' (see $(1))"; exit 1; \
	fi
endef

# Scan shift through every chain of the stitched netlist
scan-sim: $(SCAN_NETLIST)
	SIMULATOR='$(CHECK_SIMULATOR)' SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) tests/scan/run.sh

# Four-state reset run of the RTL
xreset-sim:
	SIMULATOR='$(CHECK_SIMULATOR)' RTL_FILES='$(RTL_FILES)' tests/xreset/run.sh

# Insertion delay and skew of the functional trees at both corners, and
# the west-edge latency cap at SS. The second bad case meets the insertion
# and skew limits and misses only the cap.
# Shift mode is left out: with ENA held at 1 by case analysis the timer
# passes no rising edge through the kit's ICG, so scan_clk reaches only the
# cfg registers there, and neither scan_clk nor shift has a tree limit.
check-clock-tree: $(CLOCK_TREE_INPUT)
	$(call failing_case,$(CHECKS_DIR)/clock_tree_bad_case.log,clk_core: insertion,\
	  CLOCK_TREE_INPUT=tests/cases/clock_tree_slow/lre.def CLOCK_TREE_SDC=tests/cases/clock_tree_slow/func.sdc $(CLOCK_TREE))
	$(call failing_case,$(CHECKS_DIR)/clock_tree_west_case.log,clk_core: west-edge latency,\
	  CLOCK_TREE_INPUT=tests/cases/clock_tree_west_late/lre.def CLOCK_TREE_SDC=tests/cases/clock_tree_west_late/func.sdc $(CLOCK_TREE))
	@failed=; \
	for run in func:slow func:fast; do \
	  log=$(CHECKS_DIR)/clock_tree_$${run%:*}_$${run#*:}.log; \
	  CLOCK_TREE_INPUT=$(CLOCK_TREE_INPUT) CLOCK_TREE_MODE=$${run%:*} CLOCK_TREE_CORNER=$${run#*:} \
	    $(if $(CLOCK_TREE_SPEF),CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF)) $(CLOCK_TREE) > $$log 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q '^clock tree: PASS' $$log; then failed="$$failed $$run"; fi; \
	  if grep -q '^clock tree:' $$log; then sed -n '/^clock  *corner/,$$p' $$log; else tail -5 $$log; fi; \
	done; \
	test -z "$$failed"

# SLVT share, utilization, and the hold delay cells by where their chains end
# Release 1.1 holds the block to at most 7,000 hold delay cells. The bad
# case has four, against a bound of three.
HOLD_CELL_LIMIT ?= 7000
slvt_miss := cells: FAIL, SLVT
hold_miss := cells: FAIL, 4 hold delay cells
check-cells: $(CELLS_DEF)
	$(call failing_case,$(CHECKS_DIR)/cells_bad_case.log,$(slvt_miss),python3 scripts/check_cells.py tests/cases/cells_slvt_over.def)
	$(call failing_case,$(CHECKS_DIR)/cells_hold_bad_case.log,$(hold_miss),python3 scripts/check_cells.py --hold-limit 3 tests/cases/cells_hold_over.def)
	python3 scripts/check_cells.py --hold-limit $(HOLD_CELL_LIMIT) $(CELLS_DEF)

# Outline, pin names, layers, shapes and order against release 1.1's LEF
# The reference views/lre.pins is written from the committed views/lre.lef
# by check_pins.py --write-reference. The bad case has sn_ready one M6 track
# higher.
check-pins: $(PINS_LAYOUT)
	$(call failing_case,$(CHECKS_DIR)/pins_bad_case.log,pin sn_ready moved,python3 scripts/check_pins.py tests/cases/pins_moved/lre.def)
	python3 scripts/check_pins.py $(PINS_LAYOUT)
