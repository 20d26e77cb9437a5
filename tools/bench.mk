# Testbench runs in the four-state simulator, one per test, with the same
# plusargs as the sign-off runs
BENCH_TESTS ?= workload ack1000 backpressure loss regions ring resets bridge commitwrap oneline control random
BENCH_SEED ?= 1
BENCH_DIR ?= build/bench-four-state
BENCH_FILES = rtl/lre_pkg.sv $(filter-out rtl/lre_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
              $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))

.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(BENCH_DIR)
	status=0; for test in $(BENCH_TESTS); do \
	  poppy sim --threads 1 --seed $(BENCH_SEED) --top lre_tb $(BENCH_FILES) \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=0.888889 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$test.log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $(BENCH_DIR)/$$test.log; \
	  then echo "$$test: pass"; else echo "$$test: FAIL"; status=1; fi; \
	done; exit $$status
