# Replay counts of the register file
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit-replays
VERILATOR ?= verilator
RTL_DIR ?= rtl

FILES := $(RTL_DIR)/lre_pkg.sv $(RTL_DIR)/region_table.sv $(RTL_DIR)/version_ties.sv cells/TIEHIx1_ASAP7_75t_L.sv cells/TIELOx1_ASAP7_75t_L.sv

.PHONY: all replays

all: replays

# Passes when the run prints PASS within 60 s
replays:
	cd $(ROOT) && test -f $(RTL_DIR)/region_table.sv || { echo "$(RTL_DIR)/region_table.sv is missing"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --binary --timing --assert -Wno-fatal -j 4 --Mdir $(BUILD)/obj \
	  --top-module replays_tb $(FILES) tests/unit/replays/replays_tb.sv -o tb > $(BUILD)/build.log 2>&1
	timeout 60 $(BUILD)/obj/tb > $(BUILD)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR)' $(BUILD)/run.log | head -40; \
	  grep -q '^PASS' $(BUILD)/run.log && [ $$status -eq 0 ]
