# FINAL TOP VIEWS
# The abstract, the bump table and the timing models of the routed top, on
# its extracted wires, one corner a session, with the slices read as their
# final views of the same corner. They go beside the top's final database.
TOP_VIEW_CORNERS := SS FF
TOP_VIEWS_SDC    ?= constraints/$(TOP)/views.sdc
TOP_FINAL_VIEWS  := $(addprefix $(B)/$(TOP)/final/,$(TOP).lef $(TOP).bumps.csv \
                      $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)_$(corner).lib))

$(B)/$(TOP)/final/views.stamp: $(B)/$(TOP)/final/$(TOP).odb $(SLICE_FINAL_VIEWS) FORCE
	@scripts/flow_stamp $@ $< $(B)/$(TOP)/final/$(TOP).spef $(LEVEL_SDC_FILES) $(FLOW_COMMON) \
	    flow/views_top.tcl $(SETTINGS_$(TOP)) flow/settings/$(TOP).tcl $(SLICE_FINAL_VIEWS) \
	    $(foreach corner,$(TOP_VIEW_CORNERS),$(call kit_libs,$(corner))) $(LAYOUT_WORDS)

$(TOP_FINAL_VIEWS) &: export FLOW_INPUT_DB = $(B)/$(TOP)/final/$(TOP).odb
$(TOP_FINAL_VIEWS) &: export FLOW_SPEF = $(B)/$(TOP)/final/$(TOP).spef
$(TOP_FINAL_VIEWS) &: export FLOW_VIEWS_SDC = $(TOP_VIEWS_SDC)
$(TOP_FINAL_VIEWS) &: export FLOW_VIEW_DIR = $(B)/$(TOP)/final
$(TOP_FINAL_VIEWS) &: export FLOW_STAGE_DIR = $(B)/$(TOP)/final/views
$(TOP_FINAL_VIEWS) &: $(B)/$(TOP)/final/views.stamp
	@echo "final views of $(TOP)"
	@mkdir -p $(B)/$(TOP)/final/views
	@$(foreach corner,$(TOP_VIEW_CORNERS),FLOW_VIEW_CORNER=$(corner) \
	    FLOW_LIBS="$(call kit_libs,$(corner)) $(B)/$(SLICE)/final/$(SLICE)_$(corner).lib" \
	    $(call RUN_LAYOUT,flow/views_top.tcl,views/views_$(corner));)

.PHONY: views-final-top
views-final-top: $(TOP_FINAL_VIEWS)

# The hand-off writes the top's views when their stamp has changed, but
# never the layouts beneath them.
HANDOFF_LAYOUTS := $(B)/$(TOP)/final/$(TOP).odb $(SLICE_FINAL_VIEWS)

# HAND-OFF VIEWS
$(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF)/$(TOP)/$(TOP).bumps.csv $(HANDOFF)/$(TOP)/$(TOP)_SS.lib \
$(HANDOFF)/$(TOP)/$(TOP)_FF.lib: $(HANDOFF)/$(TOP)/%:
	@$(call handoff_need,$(B)/$(TOP)/final/$*,$(B)/$(TOP)/final/views.stamp)
	@mkdir -p $(@D) && cp $(B)/$(TOP)/final/$* $@

HANDOFF_FILES += $(foreach file,$(TOP).lef $(TOP).bumps.csv $(TOP)_SS.lib $(TOP)_FF.lib,$(HANDOFF)/$(TOP)/$(file))

# A sign-off run is stale when a file of the build that it read has changed.
# $(1) the run's folder
handoff_run_fresh = inputs=$$($(call handoff_run_inputs,$(1)/report.json)) && [ -n "$$inputs" ] \
    || { echo "HANDOFF STALE: $(1)/report.json records no file of the build"; exit 1; }; \
    stale=0; for changed in $$($(handoff_changed) <<< "$$inputs"); do \
        echo "HANDOFF STALE: $$changed changed since the run $(1) read it"; stale=1; \
    done; [ $$stale = 0 ]

# PARASITICS
# Sign-off's extraction of each level, the one that its timing read. ASAP7
# has one set of rules, so the SS and FF files are the same extraction.
# $(1) level, $(2) corner
define HANDOFF_SPEF
$(HANDOFF)/$(1)/$(1)_$(2).spef:
	@$$(call handoff_need,$(call signoff_run,$(1),func)/parasitics/$(2).spef $(call signoff_run,$(1),func)/report.json)
	@$$(call handoff_run_fresh,$(call signoff_run,$(1),func))
	@mkdir -p $$(@D) && cp $(call signoff_run,$(1),func)/parasitics/$(2).spef $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).spef
endef

$(foreach level,$(SLICE) $(TOP),$(foreach corner,SS FF,$(eval $(call HANDOFF_SPEF,$(level),$(corner)))))

# SCAN DEFINITIONS
# The hand-off copy adds each chain's phase and the statement on lockup
# latches to the final stage's definition.
HANDOFF_SCAN := $(foreach level,$(SLICE) $(TOP),$(HANDOFF)/$(level)/$(level).scan.json)

$(HANDOFF_SCAN): $(HANDOFF)/%.scan.json:
	@$(call handoff_need,$(B)/$(notdir $*)/final/$(notdir $*).scan.json $(B)/$(TOP)/final/$(TOP).scan.json)
	@$(call handoff_need,$(B)/$(notdir $*)/final/$(notdir $*).scan.json,$(B)/$(notdir $*)/final/inputs.stamp)
	@mkdir -p $(@D)
	@python3 scripts/handoff_scan.py --definition $(B)/$(notdir $*)/final/$(notdir $*).scan.json \
	    --top $(B)/$(TOP)/final/$(TOP).scan.json --out $@

HANDOFF_FILES += $(HANDOFF_SCAN)
