# Command lines of the synthesis, layout, simulation and equivalence tools

TOOLS_DIR := tools

# Synthesis
# Results are the same at any thread count, so the count only sets the speed.
SYNTH_THREADS ?= 4

# The RTL is copied first, and synthesis and the equivalence reference both
# read that copy, so an edit during a run cannot set them apart.
RTL_COPY = $(addprefix $(FLOW_DIR)/1_synth/source/,$(RTL_FILES))

define synthesize
	rm -rf $(FLOW_DIR)/1_synth
	mkdir -p $(FLOW_DIR)/1_synth/source
	cp --parents $(RTL_FILES) $(FLOW_DIR)/1_synth/source/
	FLOW_DIR=$(FLOW_DIR) THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) N_REGIONS=$(N_REGIONS) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_FILES="$(RTL_COPY)" \
	gatesyn $(TOOLS_DIR)/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(FLOW_DIR)/logs/1_synth.log || true
endef

# Layout stage: $(1) is the stage script without flow/ and .tcl
# Hold repair keeps nothing in hand at ends that meet the margin: without
# -hold_missed_only the router pads every end that meets hold narrowly
# (RSZ-9495), on top of the margin that the flow asks for. The ECO stage
# rebuilds no logic and copies no register, so its netlist keeps the RTL's
# registers.
# The grid builder feeds every rail that runs on past half a strap pitch
# beyond its last strap, beside a macro halo, with a short strap of its own.
HOLD_REPAIR_ARGS := -hold_missed_only
ECO_REPAIR_ARGS  := -skip_remap -copy_registers off
PDN_ARGS         := -feed_rail_ends

define layout_stage
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' PDN_ARGS='$(PDN_ARGS)' \
	laypnr -exit -no_splash -threads $(THREADS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# The router's shell for own scripts outside the flow's stages (power)
LAYOUT_SHELL := laypnr -exit -no_splash

# Simulation: compiles and runs a file list at once, in four states
SIMULATE = poppy sim

# Gate-level run that also writes the switching activity of one scope as
# SAIF, over the whole run. The simulator writes the nets of the scope and
# stops at the kit's cells, which are cell definitions. With a module in
# $(7), that module runs in two states from a random start (seed 1), as in
# sign-off's simulator. In four states an unreset flop and the SRAM read data
# after a cycle without ce_in stay x, and x counts no toggle, which put the
# combinational group 11% and switching 8% below sign-off on release 1.2.
# $(1) file list, $(2) top, $(3) scope with dots, $(4) SAIF, $(5) plusargs, $(6) log, $(7) module
ACTIVITY_THREADS ?= 4
define simulate_activity
	poppy sim --threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) -nospecify --seed 1 \
	  $(if $(7),--two-state=random:1 --two-state-fast --two-state-module $(7)) \
	  -f $(1) --top $(2) --activity $(4) --activity-scope $(3) $(5) > $(6) 2>&1
endef

# Equivalence of a layout netlist ($(EQUIV_NETLIST)) with the RTL
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input in in/. The
# scan outputs are taken off both designs, because the RTL ties them low
# and the layout stitches the chains to them. Where the reference holds x
# (a read past the end of a 12-entry FIFO, say), the netlist may take any
# value there, as synthesis may.
EQUIV_BUDGET_S ?= 1800
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
              $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
            $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

define equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --threads $(SYNTH_THREADS) --top $(TOP) -G N_REGIONS=$(N_REGIONS) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_COPY) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module $(TOP)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/; s/(module $(TOP)\s*\([^;]*?),\s*scan_out\s*\)/$$1)/; s/^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	! grep -q 'output.*scan_out' $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_DIR)/1_synth/stages $(EQUIV_DIR)/in/stages
	golden_x=free; \
	if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(EQUIV_DIR)/in/ref.findings; then \
	  golden_x=dont_care; echo "x in the RTL, so golden_x is dont_care:"; \
	  grep '^\(x\|undriven\|full_case\|parallel_case\) ' $(EQUIV_DIR)/in/ref.findings | head -20; \
	fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    $(TOOLS_DIR)/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence exit $$status"; test $$status -eq 0
endef
