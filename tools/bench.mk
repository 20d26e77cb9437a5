# Testbench runs in the four-state simulator, one per test and core period,
# with the plusargs of the sign-off runs (test,seed where the seed is not
# BENCH_SEED). Only these runs time the two fixed latencies, so make signoff
# runs every test at both grade periods. A failed assertion only prints an
# ERROR line and sets the exit status, so a run passes on both as well.
BENCH_TESTS ?= workload ack1000 backpressure loss regions ring resets bridge commitwrap oneline,11 control random replays
BENCH_PERIODS ?= 0.888889 0.833333
BENCH_SEED ?= 1
BENCH_DIR ?= build/bench-four-state
BENCH_FILES = rtl/lre_pkg.sv $(filter-out rtl/lre_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv cells/*.sv)) \
              $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))

.PHONY: bench-four-state
bench-four-state:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	status=0; for period in $(BENCH_PERIODS); do for entry in $(BENCH_TESTS); do \
	  test=$${entry%%,*}; seed=$(BENCH_SEED); case $$entry in *,*) seed=$${entry#*,};; esac; \
	  log=$(BENCH_DIR)/$$test@$$period.log; \
	  poppy sim --threads 1 --seed $(BENCH_SEED) --top lre_tb $(BENCH_FILES) \
	    +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR\|^ERROR' $$log; \
	  then echo "$$test at $$period ns: pass"; \
	  else echo "$$test at $$period ns: FAIL ($$log)"; grep -m 3 'BENCH ERROR\|BENCH FAIL\|rror' $$log; status=1; fi; \
	done; done; exit $$status

# Runs at a core period that no grade gives them: replays at 800 ps, below
# both grades. Each entry is test@period_ns.
PERIOD_RUNS ?= replays@0.80
PERIOD_SRC ?= .
PERIOD_DIR ?= build/bench-periods
PERIOD_FILES = $(PERIOD_SRC)/rtl/lre_pkg.sv $(filter-out %/lre_pkg.sv,$(sort $(wildcard $(PERIOD_SRC)/rtl/*.sv))) \
               $(sort $(wildcard $(PERIOD_SRC)/tb/macros/*.sv)) $(sort $(wildcard $(PERIOD_SRC)/tb/cells/*.sv $(PERIOD_SRC)/cells/*.sv)) \
               $(sort $(wildcard $(PERIOD_SRC)/model/*.sv)) $(sort $(wildcard $(PERIOD_SRC)/tb/*.sv))

.PHONY: bench-periods
bench-periods:
	mkdir -p $(PERIOD_DIR)
	status=0; for entry in $(PERIOD_RUNS); do \
	  test=$${entry%@*}; period=$${entry#*@}; log=$(PERIOD_DIR)/$$test-$$period.log; \
	  poppy sim --threads 1 --seed $(BENCH_SEED) --top lre_tb $(PERIOD_FILES) \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$$period > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR\|^ERROR' $$log; \
	  then echo "$$test at $$period ns: pass"; \
	  else echo "$$test at $$period ns: FAIL ($$log)"; grep -m 3 'BENCH ERROR\|BENCH FAIL\|rror' $$log; status=1; fi; \
	done; exit $$status
