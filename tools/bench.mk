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

# Runs too long for the sign-off list, which runs each test in Verilator.
# longtimeout waits out TIMEOUT 0xFFFF and 0xFFFE and a MAC stall of 8.65 M
# core cycles, about 15 ms of simulated time (2 minutes in Verilator, 14 s
# here). LONG_RTL selects the RTL, so the same bench can run on another
# release's rtl/ folder.
LONG_TESTS ?= longtimeout
LONG_RTL ?= rtl
LONG_DIR ?= build/bench-long
LONG_FILES = $(LONG_RTL)/lre_pkg.sv $(filter-out %/lre_pkg.sv,$(sort $(wildcard $(LONG_RTL)/*.sv))) \
             $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv cells/*.sv)) \
             $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))

.PHONY: bench-long
bench-long:
	rm -rf $(LONG_DIR)
	mkdir -p $(LONG_DIR)
	for period in $(BENCH_PERIODS); do for test in $(LONG_TESTS); do \
	  ( poppy sim --threads 1 --seed $(BENCH_SEED) --top lre_tb $(LONG_FILES) \
	      +test=$$test +seed=$(BENCH_SEED) +period_ns=$$period > $(LONG_DIR)/$$test@$$period.log 2>&1; \
	    echo $$? > $(LONG_DIR)/$$test@$$period.rc ) & \
	done; done; wait
	status=0; for period in $(BENCH_PERIODS); do for test in $(LONG_TESTS); do \
	  log=$(LONG_DIR)/$$test@$$period.log; \
	  if [ "$$(cat $(LONG_DIR)/$$test@$$period.rc)" = 0 ] && grep -q '^BENCH PASS' $$log \
	     && ! grep -q 'BENCH FAIL\|BENCH ERROR\|^ERROR' $$log; \
	  then echo "$$test at $$period ns: pass"; \
	  else echo "$$test at $$period ns: FAIL ($$log)"; grep -m 3 'BENCH ERROR\|BENCH FAIL\|rror' $$log; status=1; fi; \
	done; done; exit $$status
