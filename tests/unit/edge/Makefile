# Unit tests of the edge units; run with make -C tests/unit/edge
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl-edge
VERILATOR ?= verilator
SEEDS ?= 1 2 3 4

crc32_FILES := rtl/crc32_update.sv
crc32_SEEDS := 1
tx_crossing_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/tx_crossing.sv rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv
ack_crossing_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ack_crossing.sv
packer_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/tx_crossing.sv rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv rtl/crc32_update.sv rtl/packer.sv
ack_receiver_FILES := rtl/reset_sync.sv rtl/crc32_update.sv rtl/ack_receiver.sv
ring_bridge_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/reg_bridge.sv

TESTS := crc32 tx_crossing ack_crossing packer ack_receiver ring_bridge

# Every unit is linted on its own with all warnings
LINT := crc32_update tx_crossing ack_crossing packer ack_receiver ring_node reg_bridge sync_2ff sram_256x128 sram_256x64
crc32_update_LINT := rtl/crc32_update.sv
tx_crossing_LINT := rtl/tx_crossing.sv rtl/sync_2ff.sv rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv
ack_crossing_LINT := rtl/ack_crossing.sv rtl/sync_2ff.sv
packer_LINT := rtl/packer.sv rtl/crc32_update.sv
ack_receiver_LINT := rtl/ack_receiver.sv rtl/crc32_update.sv
ring_node_LINT := rtl/ring_node.sv
reg_bridge_LINT := rtl/reg_bridge.sv rtl/sync_2ff.sv
sram_256x128_LINT := rtl/sram_256x128.sv tb/macros/fakeram_256x128.sv
sram_256x64_LINT := rtl/sram_256x64.sv tb/macros/fakeram_256x64.sv
sync_2ff_LINT := rtl/sync_2ff.sv

.PHONY: all lint $(TESTS) $(addprefix lint-,$(LINT))

all: lint $(TESTS)

lint: $(addprefix lint-,$(LINT))

$(addprefix lint-,$(LINT)): lint-%:
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall --quiet --top-module $* $($*_LINT)

# A test passes when every seed prints PASS within 10 s
$(TESTS): %:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --binary --timing -Wno-fatal -j 4 --Mdir $(BUILD)/$* --top-module $*_tb \
	  $($*_FILES) tests/unit/edge/$*_tb.sv -o tb > $(BUILD)/$*.build.log 2>&1
	for seed in $(or $($*_SEEDS),$(SEEDS)); do \
	  timeout 10 $(BUILD)/$*/tb +seed=$$seed > $(BUILD)/$*.seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/$*.seed$$seed.log; \
	  grep -q '^PASS' $(BUILD)/$*.seed$$seed.log && [ $$status -eq 0 ] || exit 1; \
	done
