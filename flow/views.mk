# Hand-off views of the lre block, written from the final database

.PHONY: views check-views check-grade-views

VIEWS_STAGE ?= 12_eco
VIEWS_DIR   ?= build/views
# Committed models that the built ones must equal
VIEWS_COMMITTED ?= views

VIEWS_SOURCE := $(FLOW_DIR)/$(VIEWS_STAGE)

# Mode constraints of both grades and the files that they source, which are
# every constraint file but the flow's
VIEWS_MODE_SDC := $(foreach grade,lre lre_1200,$(foreach mode,func shift capture,constraints/$(grade)_$(mode).sdc))
VIEWS_SDC_HELPERS := $(notdir $(filter-out constraints/lre_%.sdc,$(wildcard constraints/*.sdc)))
VIEWS_SDC := $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(VIEWS_MODE_SDC)) $(VIEWS_SDC_HELPERS))

# The models are timed without the driving cells, in func mode for the
# main pair and in each test mode for its own pair
VIEWS_TEST_MODES := shift capture
VIEWS_MODEL_SDC := $(addprefix $(VIEWS_DIR)/work/sdc/,lre_func.sdc $(VIEWS_SDC_HELPERS))
VIEWS_HELPER_SDC := $(filter-out %/lre_func.sdc,$(VIEWS_MODEL_SDC))

VIEWS_TEST_MODELS := $(foreach mode,$(VIEWS_TEST_MODES),$(foreach corner,ss ff,lre_$(mode)_$(corner).lib))

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,lre.gds lre.lef lre.v lre_pwr.v \
                 lre_ss.lib lre_ff.lib lre_ss.spef lre_ff.spef $(VIEWS_TEST_MODELS)) $(VIEWS_SDC)

views: $(VIEWS_FILES)

# Each layout session keeps its log in a work folder of its own. The
# settings are private, so that a stage of the flow that these rules
# might ever build keeps the flow's own folder and thread count.
$(VIEWS_DIR)/work/%/logs:
	mkdir -p $@

# GDS
$(VIEWS_DIR)/lre.gds: $(VIEWS_SOURCE).gds
	@mkdir -p $(@D)
	cp $< $@

# Constraints for the top, and the run-time copies for the models
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/work/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

# Abstract and netlists
$(VIEWS_DIR)/lre.lef $(VIEWS_DIR)/lre.v $(VIEWS_DIR)/lre_pwr.v: private FLOW_DIR := $(VIEWS_DIR)/work/abstract
$(VIEWS_DIR)/lre.lef $(VIEWS_DIR)/lre.v $(VIEWS_DIR)/lre_pwr.v: private THREADS := 4
$(VIEWS_DIR)/lre.lef $(VIEWS_DIR)/lre.v $(VIEWS_DIR)/lre_pwr.v &: $(VIEWS_SOURCE).odb flow/views.tcl flow/settings.tcl \
    | $(VIEWS_DIR)/work/abstract/logs
	VIEWS_SOURCE=$(VIEWS_SOURCE).odb VIEWS_DIR=$(VIEWS_DIR) $(call layout_stage,views)
	test -s $(VIEWS_DIR)/lre.lef && test -s $(VIEWS_DIR)/lre.v && test -s $(VIEWS_DIR)/lre_pwr.v

# Liberty and SPEF of one corner, in a session of its own
# $(1) suffix of the files, $(2) corner of the layout settings
define views_corner
$(VIEWS_DIR)/lre_$(1).lib $(VIEWS_DIR)/lre_$(1).spef: private FLOW_DIR := $(VIEWS_DIR)/work/$(1)
$(VIEWS_DIR)/lre_$(1).lib $(VIEWS_DIR)/lre_$(1).spef: private THREADS := 4
$(VIEWS_DIR)/lre_$(1).lib $(VIEWS_DIR)/lre_$(1).spef &: $(VIEWS_SOURCE).odb flow/views_timing.tcl flow/settings.tcl \
    $(VIEWS_MODEL_SDC) | $(VIEWS_DIR)/work/$(1)/logs
	CORNER=$(2) VIEWS_SOURCE=$(VIEWS_SOURCE).odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_DIR)/work/sdc/lre_func.sdc \
	  $$(call layout_stage,views_timing)
	test -s $(VIEWS_DIR)/lre_$(1).lib && test -s $(VIEWS_DIR)/lre_$(1).spef
endef

$(eval $(call views_corner,ss,slow))
$(eval $(call views_corner,ff,fast))

# Test mode models of one corner, each in a session of its own. The session
# extracts again into its work folder, which gives the same SPEF as the
# delivered one without waiting for the func session.
# $(1) mode, $(2) suffix of the files, $(3) corner of the layout settings,
# $(4) folder of the model, $(5) constraints of the mode
define views_mode_corner
$(4)/lre_$(1)_$(2).lib: private FLOW_DIR := $(4)/work/$(1)_$(2)
$(4)/lre_$(1)_$(2).lib: private THREADS := 4
$(4)/lre_$(1)_$(2).lib: $(VIEWS_SOURCE).odb flow/views_timing.tcl flow/settings.tcl \
    $(5) $(VIEWS_HELPER_SDC) | $(4)/work/$(1)_$(2)/logs
	CORNER=$(3) VIEWS_MODE=$(1) VIEWS_SOURCE=$(VIEWS_SOURCE).odb VIEWS_DIR=$(4) VIEWS_SDC=$(5) \
	  VIEWS_SPEF=$(4)/work/$(1)_$(2)/lre_$(2).spef $$(call layout_stage,views_timing)
	test -s $$@
endef

$(foreach mode,$(VIEWS_TEST_MODES),$(eval $(call views_mode_corner,$(mode),ss,slow,$(VIEWS_DIR),$(VIEWS_DIR)/work/sdc/lre_$(mode).sdc)))
$(foreach mode,$(VIEWS_TEST_MODES),$(eval $(call views_mode_corner,$(mode),ff,fast,$(VIEWS_DIR),$(VIEWS_DIR)/work/sdc/lre_$(mode).sdc)))

# The same models timed with the 1.2 GHz func constraints, again one corner
# a session, for the check that one pair of models serves both grades
VIEWS_1200_DIR := $(VIEWS_DIR)/grade_1200
VIEWS_1200_MODEL_SDC := $(VIEWS_DIR)/work/sdc/lre_1200_func.sdc

# $(1) suffix of the files, $(2) corner of the layout settings
define views_1200_corner
$(VIEWS_1200_DIR)/lre_$(1).lib: private FLOW_DIR := $(VIEWS_1200_DIR)/work/$(1)
$(VIEWS_1200_DIR)/lre_$(1).lib: private THREADS := 4
$(VIEWS_1200_DIR)/lre_$(1).lib: $(VIEWS_SOURCE).odb flow/views_timing.tcl flow/settings.tcl \
    $(VIEWS_1200_MODEL_SDC) $(filter-out %/lre_func.sdc,$(VIEWS_MODEL_SDC)) | $(VIEWS_1200_DIR)/work/$(1)/logs
	CORNER=$(2) VIEWS_SOURCE=$(VIEWS_SOURCE).odb VIEWS_DIR=$(VIEWS_1200_DIR) VIEWS_SDC=$(VIEWS_1200_MODEL_SDC) \
	  $$(call layout_stage,views_timing)
	test -s $$@
endef

$(VIEWS_1200_DIR)/work/%/logs:
	mkdir -p $@

$(eval $(call views_1200_corner,ss,slow))
$(eval $(call views_1200_corner,ff,fast))

# Test mode models with the 1.2 GHz constraints
$(foreach mode,$(VIEWS_TEST_MODES),$(eval $(call views_mode_corner,$(mode),ss,slow,$(VIEWS_1200_DIR),$(VIEWS_DIR)/work/sdc/lre_1200_$(mode).sdc)))
$(foreach mode,$(VIEWS_TEST_MODES),$(eval $(call views_mode_corner,$(mode),ff,fast,$(VIEWS_1200_DIR),$(VIEWS_DIR)/work/sdc/lre_1200_$(mode).sdc)))

# Own test of the views, on its bad case first. The committed LEF and
# Liberty must equal the ones just built.
VIEWS_MODELS := lre_ss.lib lre_ff.lib $(VIEWS_TEST_MODELS)

check-views: $(VIEWS_FILES)
	python3 scripts/check_views.py --self-test
	python3 scripts/check_views.py --views-dir $(VIEWS_DIR)
	cmp $(VIEWS_DIR)/lre.lef views/lre.lef
	for model in $(VIEWS_MODELS); do cmp $(VIEWS_DIR)/$$model $(VIEWS_COMMITTED)/$$model || exit 1; done

# Own test that the committed models serve the 1.2 GHz grade: written with
# that grade's constraints of their mode, they must differ only in leakage
# and in the clocks' minimum periods, and those by less than 0.1%. The bad
# cases first.
check-grade-views: $(addprefix $(VIEWS_1200_DIR)/,$(VIEWS_MODELS))
	python3 scripts/compare_grade_models.py --self-test $(VIEWS_COMMITTED)/lre_ss.lib
	python3 scripts/compare_grade_models.py --self-test $(VIEWS_COMMITTED)/lre_shift_ss.lib
	for model in $(VIEWS_MODELS); do \
	  python3 scripts/compare_grade_models.py $(VIEWS_COMMITTED)/$$model $(VIEWS_1200_DIR)/$$model || exit 1; \
	done
