# Testbench runs in the four-state simulator, one per test, with the same
# plusargs as the sign-off runs
BENCH_TESTS ?= workload ack1000 backpressure loss regions ring resets bridge commitwrap oneline control random replays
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

# Runs at core periods that no sign-off configuration gives them: ack1000
# at 888.889 ps, commitwrap at 833.333 ps, and replays at 800 ps, below both
# grades. Each entry is test@period_ns.
PERIOD_RUNS ?= ack1000@0.888889 commitwrap@0.833333 replays@0.80
PERIOD_SRC ?= .
PERIOD_DIR ?= build/bench-periods
PERIOD_FILES = $(PERIOD_SRC)/rtl/lre_pkg.sv $(filter-out %/lre_pkg.sv,$(sort $(wildcard $(PERIOD_SRC)/rtl/*.sv))) \
               $(sort $(wildcard $(PERIOD_SRC)/tb/macros/*.sv)) $(sort $(wildcard $(PERIOD_SRC)/tb/cells/*.sv)) \
               $(sort $(wildcard $(PERIOD_SRC)/model/*.sv)) $(sort $(wildcard $(PERIOD_SRC)/tb/*.sv))

.PHONY: bench-periods
bench-periods:
	mkdir -p $(PERIOD_DIR)
	status=0; for entry in $(PERIOD_RUNS); do \
	  test=$${entry%@*}; period=$${entry#*@}; log=$(PERIOD_DIR)/$$test-$$period.log; \
	  poppy sim --threads 1 --seed $(BENCH_SEED) --top lre_tb $(PERIOD_FILES) \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$$period > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; \
	  then echo "$$test at $$period ns: pass"; \
	  else echo "$$test at $$period ns: FAIL ($$log)"; grep -m 3 'BENCH ERROR\|BENCH FAIL\|rror' $$log; status=1; fi; \
	done; exit $$status
