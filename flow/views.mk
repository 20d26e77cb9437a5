# Hand-off views of the lre block, written from the final database

.PHONY: views check-views check-grade-views

VIEWS_STAGE ?= 12_eco
VIEWS_DIR   ?= build/views

VIEWS_SOURCE := $(FLOW_DIR)/$(VIEWS_STAGE)

# Mode constraints of both grades and the files that they source, which are
# every constraint file but the flow's
VIEWS_MODE_SDC := $(foreach grade,lre lre_1200,$(foreach mode,func shift capture,constraints/$(grade)_$(mode).sdc))
VIEWS_SDC_HELPERS := $(notdir $(filter-out constraints/lre_%.sdc,$(wildcard constraints/*.sdc)))
VIEWS_SDC := $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(VIEWS_MODE_SDC)) $(VIEWS_SDC_HELPERS))

# The models are timed in func mode without the driving cells
VIEWS_MODEL_SDC := $(addprefix $(VIEWS_DIR)/work/sdc/,lre_func.sdc $(VIEWS_SDC_HELPERS))

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,lre.gds lre.lef lre.v lre_pwr.v \
                 lre_ss.lib lre_ff.lib lre_ss.spef lre_ff.spef) $(VIEWS_SDC)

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

# Own test of the views, on its bad case first. The committed LEF and
# Liberty must equal the ones just built.
check-views: $(VIEWS_FILES)
	python3 scripts/check_views.py --self-test
	python3 scripts/check_views.py --views-dir $(VIEWS_DIR)
	cmp $(VIEWS_DIR)/lre.lef views/lre.lef
	cmp $(VIEWS_DIR)/lre_ss.lib views/lre_ss.lib
	cmp $(VIEWS_DIR)/lre_ff.lib views/lre_ff.lib

# Own test that the committed models serve the 1.2 GHz grade: written with
# that grade's func constraints, they must differ only in leakage and in the
# clocks' minimum periods, and those by less than 0.1%. The bad cases first.
check-grade-views: $(VIEWS_1200_DIR)/lre_ss.lib $(VIEWS_1200_DIR)/lre_ff.lib
	python3 scripts/compare_grade_models.py --self-test views/lre_ss.lib
	python3 scripts/compare_grade_models.py views/lre_ss.lib $(VIEWS_1200_DIR)/lre_ss.lib
	python3 scripts/compare_grade_models.py views/lre_ff.lib $(VIEWS_1200_DIR)/lre_ff.lib
