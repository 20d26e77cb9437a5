# Replay count against a stale replay at both core periods
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit-stale-replay
VERILATOR ?= verilator
PERIODS ?= 0.888889 0.833333

FILES := rtl/lre_pkg.sv $(filter-out rtl/lre_pkg.sv,$(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))) \
         $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/tb/cells/*.sv $(ROOT)/cells/*.sv $(ROOT)/tb/macros/*.sv)))

.PHONY: all stale_replay

all: stale_replay

# Passes when the run at every period prints PASS within 300 s
stale_replay:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --binary --timing --assert -Wno-fatal --timescale 1ns/1fs -j 4 --Mdir $(BUILD)/obj \
	  --top-module stale_replay_tb $(FILES) tests/unit/stale_replay/stale_replay_tb.sv -o tb > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }
	status=0; for period in $(PERIODS); do \
	  log=$(BUILD)/run_$$period.log; \
	  timeout 300 $(BUILD)/obj/tb +period_ns=$$period > $$log 2>&1; code=$$?; \
	  grep -E '^(SWEEP|PASS|FAIL|ERROR)' $$log | grep -v ' 0 failed$$' | head -60; \
	  grep -q '^PASS' $$log && [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status
