# Smoke test of the core units; run with make -C tests/unit/core
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-core
VERILATOR ?= verilator

FILES := rtl/lre_pkg.sv rtl/region_table.sv rtl/snoop_frontend.sv rtl/capture.sv \
         rtl/commit_gate.sv rtl/scheduler.sv rtl/retire.sv rtl/sync_2ff.sv rtl/tx_crossing.sv \
         rtl/clock_gate.sv rtl/version_ties.sv tb/cells/ICGx2_ASAP7_75t_L.sv cells/TIEHIx1_ASAP7_75t_L.sv cells/TIELOx1_ASAP7_75t_L.sv \
         rtl/sram_256x128.sv rtl/sram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv

.PHONY: all core

all: core

# Passes when the run prints PASS within 60 s
core:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --binary --timing --assert -Wno-fatal --output-split-cfuncs 0 -j 4 --Mdir $(BUILD)/core \
	  --top-module core_tb $(FILES) tests/unit/core/core_tb.sv -o tb > $(BUILD)/core.build.log 2>&1
	timeout 60 $(BUILD)/core/tb > $(BUILD)/core.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|PASS|FAIL|ERROR)' $(BUILD)/core.log | head -40; \
	  grep -q '^PASS' $(BUILD)/core.log && [ $$status -eq 0 ]
