# Power of the sustained workload at both core periods, and its split into
# what follows clk_core and what does not

.PHONY: power-split power-split-final power-bad-cases

POWER_DIR ?= build/power
POWER_PERIODS := 0.888889 0.833333

# The routed layout, read as a DEF by OpenROAD and extracted
POWER_FINAL_DB      ?= $(FLOW_DIR)/12_eco.def
POWER_FINAL_NETLIST ?= $(FLOW_DIR)/12_eco.v
POWER_FINAL_RC      ?= extracted

# Func mode of each grade
POWER_SDC_0.888889 := constraints/lre_func.sdc
POWER_SDC_0.833333 := constraints/lre_1200_func.sdc
POWER_SDC_DEPS := $(wildcard constraints/*.sdc)

POWER_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
POWER_MACRO_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv
POWER_BENCH = model/lre_model.sv tb/ring_master.sv tb/lre_tb.sv
# The split is compared with sign-off's figure at 1.125 GHz when given
POWER_SIGNOFF_REPORT ?=

# The block runs in two states from a random start, as in sign-off. Empty
# for a four-state run.
POWER_TWO_STATE ?= lre

# Parasitics of a DEF in OpenROAD, with the log where the router's would be
define power_parasitics_def
	THREADS=$(THREADS) openroad -exit -no_splash -threads $(THREADS) flow/power_parasitics.tcl \
	  > $(FLOW_DIR)/logs/power_parasitics.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/power_parasitics.log; exit 1; }
endef

# Rules of one layout
# $(1) name, $(2) database, $(3) netlist or empty to write one, $(4) parasitics method
define power_layout
$(POWER_DIR)/$(1)/lre.spef $(if $(3),,$(POWER_DIR)/$(1)/lre.v): private FLOW_DIR := $(POWER_DIR)/$(1)
$(POWER_DIR)/$(1)/lre.spef $(if $(3),,$(POWER_DIR)/$(1)/lre.v) &: $(2) flow/power_parasitics.tcl flow/settings.tcl
	@mkdir -p $(POWER_DIR)/$(1)/logs
	POWER_LAYOUT=$(2) POWER_SPEF=$(POWER_DIR)/$(1)/lre.spef POWER_RC=$(4) $(if $(3),,POWER_NETLIST_OUT=$(POWER_DIR)/$(1)/lre.v) \
	  $(if $(filter %.odb,$(2)),$$(call layout_stage,power_parasitics),$$(power_parasitics_def))

# The kit models RVT cells only. Every flavour shares its function, so the
# simulated copy names the RVT cell throughout.
$(POWER_DIR)/$(1)/sim/lre.v: $(or $(3),$(POWER_DIR)/$(1)/lre.v)
	@mkdir -p $$(@D)
	sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $$< > $$@

# The bench leaves out its probes into the RTL's hierarchy under VERILATOR,
# as a flat netlist needs.
$(POWER_DIR)/$(1)/sim/files.f: $(POWER_DIR)/$(1)/sim/lre.v $(POWER_MACRO_MODELS) $(POWER_BENCH)
	printf '%s\n' +define+VERILATOR $(POWER_CELL_MODELS) $(POWER_MACRO_MODELS) $(POWER_DIR)/$(1)/sim/lre.v $(POWER_BENCH) > $$@

power-split-$(1): $(POWER_DIR)/$(1)/split.rst
	cat $$<

$(POWER_DIR)/$(1)/split.rst: $(foreach period,$(POWER_PERIODS),$(POWER_DIR)/$(1)/$(period)/power.json) scripts/power_split.py
	python3 scripts/power_split.py --name $(1) $(if $(POWER_SIGNOFF_REPORT),--signoff $(POWER_SIGNOFF_REPORT)) \
	  --limits signoff/lre.limits.toml --out $$@ $(foreach period,$(POWER_PERIODS),$(POWER_DIR)/$(1)/$(period)/power.json)
endef

# Rules of one period of a layout
# The workload runs on the netlist at the period, the activity of its cells
# is read back, and one OpenROAD session reports the power.
# $(1) layout, $(2) netlist, $(3) clk_core period in ns
define power_period
$(POWER_DIR)/$(1)/$(3)/activity.saif: $(POWER_DIR)/$(1)/sim/files.f
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call simulate_activity,$$<,lre_tb,lre_tb.dut,$$@.new,+test=workload +seed=1 +period_ns=$(3),$(POWER_DIR)/$(1)/$(3)/sim.log,$(POWER_TWO_STATE)) \
	  || { tail -20 $(POWER_DIR)/$(1)/$(3)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/$(1)/$(3)/sim.log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $(POWER_DIR)/$(1)/$(3)/sim.log \
	  || { echo "power: the workload did not pass at $(3) ns (see $(POWER_DIR)/$(1)/$(3)/sim.log)"; exit 1; }
	grep 'period\|^FIGURE\|lines .*commits' $(POWER_DIR)/$(1)/$(3)/sim.log
	mv $$@.new $$@

$(POWER_DIR)/$(1)/$(3)/pins.saif: $(POWER_DIR)/$(1)/$(3)/activity.saif $(POWER_DIR)/$(1)/sim/lre.v scripts/saif_pins.py
	python3 scripts/saif_pins.py --saif $$< --netlist $(POWER_DIR)/$(1)/sim/lre.v --out $$@

$(POWER_DIR)/$(1)/$(3)/power.json: $(POWER_DIR)/$(1)/$(3)/pins.saif $(POWER_DIR)/$(1)/lre.spef $(2) \
    flow/power.tcl flow/settings.tcl $(POWER_SDC_DEPS)
	POWER_NETLIST=$(2) POWER_SPEF=$(POWER_DIR)/$(1)/lre.spef POWER_SAIF=$$< POWER_SDC=$(POWER_SDC_$(3)) \
	  POWER_REPORT=$$@.new THREADS=$(THREADS) $(LAYOUT_SHELL) -threads $(THREADS) flow/power.tcl \
	  > $(POWER_DIR)/$(1)/$(3)/power.log 2>&1 || { grep -v STA-1212 $(POWER_DIR)/$(1)/$(3)/power.log | tail -20; exit 1; }
	grep '^power:' $(POWER_DIR)/$(1)/$(3)/power.log
	mv $$@.new $$@
endef

$(eval $(call power_layout,final,$(POWER_FINAL_DB),$(POWER_FINAL_NETLIST),$(POWER_FINAL_RC)))
$(foreach period,$(POWER_PERIODS),$(eval $(call power_period,final,$(POWER_FINAL_NETLIST),$(period))))

power-split: power-split-final

# Checks that must fail: activity on under half of the pins, and a run at
# the other grade's period than the mode's, both on the routed layout, and
# register groups short of one group. The scripts' own bad cases run first.
POWER_BAD_DIR := $(POWER_DIR)/bad_cases

$(POWER_BAD_DIR)/partial.saif: $(POWER_DIR)/final/0.888889/pins.saif
	@mkdir -p $(@D)
	python3 scripts/saif_pins.py --drop-instances '_[0-9]*' --saif $< --out $@

$(POWER_BAD_DIR)/groups.json: $(POWER_DIR)/final/0.888889/power.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["register_groups"]["groups"].pop(); \
	  json.dump(report, open(sys.argv[2], "w"))' $< $@

power-bad-cases: $(POWER_BAD_DIR)/partial.saif $(POWER_BAD_DIR)/groups.json $(POWER_DIR)/final/0.833333/power.json \
    $(POWER_DIR)/final/lre.spef $(POWER_SDC_DEPS)
	python3 scripts/saif_pins.py --self-test
	python3 scripts/power_split.py --self-test
	$(call failing_case,$(POWER_BAD_DIR)/groups.log,register groups on,\
	  python3 scripts/power_split.py --out $(POWER_BAD_DIR)/groups.rst $(POWER_BAD_DIR)/groups.json \
	  $(POWER_DIR)/final/0.833333/power.json)
	$(call failing_case,$(POWER_BAD_DIR)/partial.log,below 95%,\
	  POWER_NETLIST=$(POWER_FINAL_NETLIST) POWER_SPEF=$(POWER_DIR)/final/lre.spef POWER_SAIF=$(POWER_BAD_DIR)/partial.saif \
	  POWER_SDC=$(POWER_SDC_0.888889) POWER_REPORT=$(POWER_BAD_DIR)/partial.json \
	  $(LAYOUT_SHELL) -threads $(THREADS) flow/power.tcl)
	$(call failing_case,$(POWER_BAD_DIR)/period.log,half period of the SDC,\
	  POWER_NETLIST=$(POWER_FINAL_NETLIST) POWER_SPEF=$(POWER_DIR)/final/lre.spef POWER_SAIF=$(POWER_DIR)/final/0.888889/pins.saif \
	  POWER_SDC=$(POWER_SDC_0.833333) POWER_REPORT=$(POWER_BAD_DIR)/period.json \
	  $(LAYOUT_SHELL) -threads $(THREADS) flow/power.tcl)
