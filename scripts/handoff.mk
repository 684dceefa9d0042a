# SIGN-OFF VIEWS
# The timing models of the hand-off are written on sign-off's extraction of
# each level, the one that the set's SPEF holds, one corner a session, with
# the view hooks in place of the layout hooks so that each input of a gate is
# timed on its own, as sign-off does. The slice's go into a folder of their
# own: the flow's final views of the slice, on the router's extraction, are
# inputs of the top's layout and sign-off and stay as they are.
TOP_VIEW_CORNERS := SS FF
TOP_VIEWS_SDC    ?= constraints/$(TOP)/views.sdc

SLICE_SIGNOFF_VIEW_DIR := $(B)/$(SLICE)/final/signoff_views
SLICE_SIGNOFF_VIEWS    := $(foreach corner,$(TOP_VIEW_CORNERS),$(SLICE_SIGNOFF_VIEW_DIR)/$(SLICE)_$(corner).lib)

$(SLICE_SIGNOFF_VIEW_DIR)/views.stamp: $(B)/$(SLICE)/final/$(SLICE).odb FORCE
	@$(call handoff_need,$(foreach corner,$(TOP_VIEW_CORNERS),$(call handoff_spef,$(SLICE),$(corner))))
	@$(call handoff_run_fresh,$(call signoff_run,$(SLICE),func))
	@scripts/flow_stamp $@ $< $(foreach corner,$(TOP_VIEW_CORNERS),$(call handoff_spef,$(SLICE),$(corner))) \
	    $(SLICE_VIEWS_SDC) $(FLOW_COMMON) $(VIEW_HOOKS) flow/views_final.tcl $(SETTINGS_$(SLICE)) \
	    flow/settings/$(SLICE).tcl $(foreach corner,$(TOP_VIEW_CORNERS),$(call kit_libs,$(corner))) $(SRAM_LIB) \
	    $(LAYOUT_WORDS)

$(SLICE_SIGNOFF_VIEWS) &: export FLOW_INPUT_DB = $(B)/$(SLICE)/final/$(SLICE).odb
$(SLICE_SIGNOFF_VIEWS) &: export FLOW_VIEWS_SDC = $(SLICE_VIEWS_SDC)
$(SLICE_SIGNOFF_VIEWS) &: export FLOW_VIEW_DIR = $(SLICE_SIGNOFF_VIEW_DIR)
$(SLICE_SIGNOFF_VIEWS) &: export FLOW_HOOKS = $(VIEW_HOOKS)
$(SLICE_SIGNOFF_VIEWS) &: export FLOW_STAGE_DIR = $(SLICE_SIGNOFF_VIEW_DIR)/views
$(SLICE_SIGNOFF_VIEWS) &: $(SLICE_SIGNOFF_VIEW_DIR)/views.stamp
	@echo "sign-off views of $(SLICE)"
	@mkdir -p $(SLICE_SIGNOFF_VIEW_DIR)/views
	@$(foreach corner,$(TOP_VIEW_CORNERS),FLOW_VIEW_CORNER=$(corner) FLOW_SPEF=$(call handoff_spef,$(SLICE),$(corner)) \
	    FLOW_LIBS="$(call kit_libs,$(corner)) $(SRAM_LIB)" $(call RUN_LAYOUT,flow/views_final.tcl,views/views_$(corner));)

# FINAL TOP VIEWS
# The abstract, the bump table and the timing models of the routed top, with
# the slices read as their sign-off views of the same corner. They go beside
# the top's final database.
TOP_FINAL_VIEWS  := $(addprefix $(B)/$(TOP)/final/,$(TOP).lef $(TOP).bumps.csv \
                      $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)_$(corner).lib))

$(B)/$(TOP)/final/views.stamp: $(B)/$(TOP)/final/$(TOP).odb $(SLICE_FINAL_VIEWS) $(SLICE_SIGNOFF_VIEWS) FORCE
	@$(call handoff_need,$(foreach corner,$(TOP_VIEW_CORNERS),$(call handoff_spef,$(TOP),$(corner))))
	@$(call handoff_run_fresh,$(call signoff_run,$(TOP),func))
	@scripts/flow_stamp $@ $< $(foreach corner,$(TOP_VIEW_CORNERS),$(call handoff_spef,$(TOP),$(corner))) \
	    $(LEVEL_SDC_FILES) $(TOP_VIEWS_SDC) $(FLOW_COMMON) $(VIEW_HOOKS) flow/views_final.tcl flow/views_top.tcl \
	    $(SETTINGS_$(TOP)) flow/settings/$(TOP).tcl $(SLICE_FINAL_VIEWS) $(SLICE_SIGNOFF_VIEWS) \
	    $(foreach corner,$(TOP_VIEW_CORNERS),$(call kit_libs,$(corner))) $(LAYOUT_WORDS)

$(TOP_FINAL_VIEWS) &: export FLOW_INPUT_DB = $(B)/$(TOP)/final/$(TOP).odb
$(TOP_FINAL_VIEWS) &: export FLOW_VIEWS_SDC = $(TOP_VIEWS_SDC)
$(TOP_FINAL_VIEWS) &: export FLOW_VIEW_DIR = $(B)/$(TOP)/final
$(TOP_FINAL_VIEWS) &: export FLOW_HOOKS = $(VIEW_HOOKS)
$(TOP_FINAL_VIEWS) &: export FLOW_STAGE_DIR = $(B)/$(TOP)/final/views
$(TOP_FINAL_VIEWS) &: $(B)/$(TOP)/final/views.stamp
	@echo "final views of $(TOP)"
	@mkdir -p $(B)/$(TOP)/final/views
	@$(foreach corner,$(TOP_VIEW_CORNERS),FLOW_VIEW_CORNER=$(corner) FLOW_SPEF=$(call handoff_spef,$(TOP),$(corner)) \
	    FLOW_LIBS="$(call kit_libs,$(corner)) $(SLICE_SIGNOFF_VIEW_DIR)/$(SLICE)_$(corner).lib" \
	    $(call RUN_LAYOUT,flow/views_top.tcl,views/views_$(corner));)

.PHONY: views-final-top
views-final-top: $(TOP_FINAL_VIEWS)

# The hand-off writes the views when their stamps have changed, but never
# the layouts beneath them.
HANDOFF_LAYOUTS := $(B)/$(TOP)/final/$(TOP).odb $(B)/$(SLICE)/final/$(SLICE).odb $(SLICE_FINAL_VIEWS)

# HAND-OFF VIEWS
$(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF)/$(TOP)/$(TOP).bumps.csv $(HANDOFF)/$(TOP)/$(TOP)_SS.lib \
$(HANDOFF)/$(TOP)/$(TOP)_FF.lib: $(HANDOFF)/$(TOP)/%:
	@$(call handoff_need,$(B)/$(TOP)/final/$*,$(B)/$(TOP)/final/views.stamp)
	@mkdir -p $(@D) && cp $(B)/$(TOP)/final/$* $@

HANDOFF_FILES += $(foreach file,$(TOP).lef $(TOP).bumps.csv $(TOP)_SS.lib $(TOP)_FF.lib,$(HANDOFF)/$(TOP)/$(file))

$(HANDOFF)/$(SLICE)/$(SLICE)_SS.lib $(HANDOFF)/$(SLICE)/$(SLICE)_FF.lib: $(HANDOFF)/$(SLICE)/%:
	@$(call handoff_need,$(SLICE_SIGNOFF_VIEW_DIR)/$*,$(SLICE_SIGNOFF_VIEW_DIR)/views.stamp)
	@mkdir -p $(@D) && cp $(SLICE_SIGNOFF_VIEW_DIR)/$* $@

HANDOFF_FILES += $(foreach corner,$(TOP_VIEW_CORNERS),$(HANDOFF)/$(SLICE)/$(SLICE)_$(corner).lib)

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
	@$$(call handoff_need,$(call handoff_spef,$(1),$(2)) $(call signoff_run,$(1),func)/report.json)
	@$$(call handoff_run_fresh,$(call signoff_run,$(1),func))
	@mkdir -p $$(@D) && cp $(call handoff_spef,$(1),$(2)) $$@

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

# FLAT IR MAPS
# Where the build has the flat analysis of the top with every slice's grid
# (scripts/ir.mk), its maps of each mode and net join the set.
# The rules are given here by name, since a fragment included ahead of B
# can't name the hand-off folder.
ifdef CHECK_IR_OUT
HANDOFF_IR_FLAT := $(foreach mode,$(CHECK_IR_MODES),$(foreach net,$(IR_NETS), \
                     $(addprefix $(HANDOFF)/$(TOP)/ir/$(TOP)_flat_$(mode)_$(net),.png .csv)))

$(HANDOFF_IR_FLAT): $(HANDOFF)/$(TOP)/ir/$(TOP)_flat_%:
	@source=$(CHECK_IR_OUT)/$(subst _,/,$(basename $*))$(if $(filter .csv,$(suffix $*)),.drop.csv,.png); \
	test -s $$source || { echo "HANDOFF MISSING: $$source"; exit 1; }; \
	mkdir -p $(@D) && cp $$source $@

HANDOFF_FILES += $(HANDOFF_IR_FLAT)
endif

# READ-BACK
# Each view is read back once from the hand-off folder: the abstract and
# the timing views against the netlist's ports, the FF view against the SS
# view, the top's GDS for its eight merged slices, and the top's timing view
# against flat timing of the routed design, port by port in function mode.
# The flat side reads both netlists and both SPEF files of this set, the
# extraction that the views were written on.
HANDOFF_CHECKS      := $(HANDOFF)/checks
HANDOFF_CHECK_VIEWS := python3 scripts/check_views.py
# The view's tables are read between their index points, and a port's worst
# path in the view may end on another register than flat. On r14's layout,
# port slack agreed within 2.5 ps at SS.
HANDOFF_MODEL_MARGIN ?= 15
HANDOFF_STA          ?= sta -no_splash -exit
# These inputs are bounded by set_max_delay -ignore_clock_latency from the
# pin, which a view that holds the clock tree in its arcs can't express. The
# mode SDCs keep the bound on the netlist, so only their hold is compared.
HANDOFF_MODEL_BOUNDED := rst_core_n rst_fabric_n bist_start

define HANDOFF_VIEW_CHECKS
$(HANDOFF_CHECKS)/ports_$(1).txt: $(addprefix $(HANDOFF)/$(1)/$(1),.v .lef _SS.lib _FF.lib)
	@mkdir -p $$(@D)
	@$(HANDOFF_CHECK_VIEWS) ports --design $(1) --netlist $(HANDOFF)/$(1)/$(1).v --lef $(HANDOFF)/$(1)/$(1).lef \
	    --lib $(HANDOFF)/$(1)/$(1)_SS.lib $(HANDOFF)/$(1)/$(1)_FF.lib > $$@.log 2>&1 \
	    && mv $$@.log $$@ || { cat $$@.log; exit 1; }
	@tail -1 $$@

$(HANDOFF_CHECKS)/corners_$(1).txt: $(addprefix $(HANDOFF)/$(1)/$(1),_SS.lib _FF.lib)
	@mkdir -p $$(@D)
	@$(HANDOFF_CHECK_VIEWS) corners --design $(1) --slow $(HANDOFF)/$(1)/$(1)_SS.lib \
	    --fast $(HANDOFF)/$(1)/$(1)_FF.lib > $$@.log 2>&1 && mv $$@.log $$@ || { cat $$@.log; exit 1; }
	@tail -1 $$@

HANDOFF_FILES += $(HANDOFF_CHECKS)/ports_$(1).txt $(HANDOFF_CHECKS)/corners_$(1).txt
endef

$(foreach level,$(SLICE) $(TOP),$(eval $(call HANDOFF_VIEW_CHECKS,$(level))))

$(HANDOFF_CHECKS)/gds_$(TOP).txt: $(HANDOFF)/$(TOP)/$(TOP).gds
	@mkdir -p $(@D)
	@$(HANDOFF_CHECK_VIEWS) gds --design $(TOP) --gds $< --macro $(SLICE) --copies 8 > $@.log 2>&1 \
	    && mv $@.log $@ || { cat $@.log; exit 1; }
	@tail -1 $@

HANDOFF_FILES += $(HANDOFF_CHECKS)/gds_$(TOP).txt

# The model side is one instance of the view, wired to ports of the same
# names. A session that fails leaves no report, and the judging fails.
$(HANDOFF_CHECKS)/model_timing/wrapper.v: $(HANDOFF)/$(TOP)/$(TOP).v
	@mkdir -p $(@D)
	@$(HANDOFF_CHECK_VIEWS) wrapper --design $(TOP) --netlist $< --module $(TOP)_view --out $@

# $(1) corner
define HANDOFF_MODEL_TIMING
$(HANDOFF_CHECKS)/model_timing/flat_$(1).txt: $(addprefix $(HANDOFF)/,$(TOP)/$(TOP).v $(SLICE)/$(SLICE).v \
    $(TOP)/$(TOP)_$(1).spef $(SLICE)/$(SLICE)_$(1).spef)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@env CHECK_SIDE=flat CHECK_CORNER=$(1) CHECK_LIBS="$(call kit_libs,$(1)) $(SRAM_LIB)" \
	    CHECK_TOP_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v CHECK_SLICE_NETLIST=$(HANDOFF)/$(SLICE)/$(SLICE).v \
	    CHECK_TOP_SPEF=$(HANDOFF)/$(TOP)/$(TOP)_$(1).spef CHECK_SLICE_SPEF=$(HANDOFF)/$(SLICE)/$(SLICE)_$(1).spef \
	    CHECK_REPORT=$$@ $(HANDOFF_STA) scripts/check_model_timing.tcl > $(HANDOFF)/logs/flat_timing_$(1).log 2>&1 \
	    || { rm -f $$@; tail -5 $(HANDOFF)/logs/flat_timing_$(1).log; exit 1; }

$(HANDOFF_CHECKS)/model_timing/model_$(1).txt: $(HANDOFF)/$(TOP)/$(TOP)_$(1).lib $(HANDOFF_CHECKS)/model_timing/wrapper.v
	@mkdir -p $(HANDOFF)/logs
	@env CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_LIBS=$(HANDOFF)/$(TOP)/$(TOP)_$(1).lib \
	    CHECK_WRAPPER=$(HANDOFF_CHECKS)/model_timing/wrapper.v CHECK_DESIGN=$(TOP)_view CHECK_REPORT=$$@ \
	    $(HANDOFF_STA) scripts/check_model_timing.tcl > $(HANDOFF)/logs/model_timing_$(1).log 2>&1 \
	    || { rm -f $$@; tail -5 $(HANDOFF)/logs/model_timing_$(1).log; exit 1; }

$(HANDOFF_CHECKS)/model_timing_$(1).txt: $(HANDOFF_CHECKS)/model_timing/flat_$(1).txt \
    $(HANDOFF_CHECKS)/model_timing/model_$(1).txt
	@$(HANDOFF_CHECK_VIEWS) timing --corner $(1) --flat $$< --model $$(word 2,$$^) \
	    --margin $(HANDOFF_MODEL_MARGIN) --bounded $(HANDOFF_MODEL_BOUNDED) > $$@.log 2>&1 \
	    && mv $$@.log $$@ || { cat $$@.log; exit 1; }
	@tail -1 $$@

HANDOFF_FILES += $(HANDOFF_CHECKS)/model_timing_$(1).txt
endef

$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call HANDOFF_MODEL_TIMING,$(corner))))

# MANIFEST
# Every file with its digest, source and maker, once all of them are there.
# The manifest fails on a file that is missing or empty, and on any stage
# beneath the set that make would redo.
HANDOFF_MANIFEST := $(HANDOFF)/manifest.tsv
HANDOFF_RECORD   ?=
HANDOFF_STAMPS   := $(foreach level,$(SLICE) $(TOP),$(foreach stage,synth floorplan place cts route eco final,                       $(B)/$(level)/$(stage)/inputs.stamp) $(B)/$(level)/final/views.stamp) \
                    $(SLICE_SIGNOFF_VIEW_DIR)/views.stamp

$(HANDOFF_MANIFEST): $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF)/logs
	@printf '%s\n' $^ > $(HANDOFF)/logs/expected.txt
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --expect $(HANDOFF)/logs/expected.txt \
	    --func-variant $(TOP)=$(FUNC_VARIANT_$(TOP)) --record '$(HANDOFF_RECORD)' --stamps $(HANDOFF_STAMPS) \
	    --out $@

HANDOFF_FILES += $(HANDOFF_MANIFEST)

# BAD VIEWS
# Each read-back check must fail once on a bad copy of a view of the last
# make handoff: the top's abstract with an input drawn as an output, a
# timing view that lacks a pin, the SS view given as the FF view, the SS
# model against flat timing at FF, a top GDS of empty slices, a scan
# definition with a chain through a slice of another group, and a set with
# an empty netlist.
HANDOFF_BAD_VIEWS := $(CHECKS)/bad_handoff_views
handoff_bad_case   = $(CHECK_PYTHON) tests/cases/handoff_bad_views.py

.PHONY: check-bad-handoff-views
check-bad-inputs: check-bad-handoff-views
check-bad-handoff-views:
	@rm -rf $(HANDOFF_BAD_VIEWS) && mkdir -p $(HANDOFF_BAD_VIEWS)/set/$(TOP)
	@$(handoff_bad_case) lef-direction $(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF_BAD_VIEWS)/$(TOP).lef
	@$(CHECK_EXPECT_FAIL) 'hand-off ports, top abstract with core0_req_valid as an output' \
	    $(HANDOFF_BAD_VIEWS)/lef.log 'core0_req_valid is output, the netlist has input' \
	    $(HANDOFF_CHECK_VIEWS) ports --design $(TOP) --netlist $(HANDOFF)/$(TOP)/$(TOP).v \
	    --lef $(HANDOFF_BAD_VIEWS)/$(TOP).lef --lib $(HANDOFF)/$(TOP)/$(TOP)_SS.lib
	@$(handoff_bad_case) lib-missing $(HANDOFF)/$(TOP)/$(TOP)_SS.lib $(HANDOFF_BAD_VIEWS)/$(TOP)_SS.lib
	@$(CHECK_EXPECT_FAIL) 'hand-off ports, top SS view without walk_req_ready' \
	    $(HANDOFF_BAD_VIEWS)/lib.log 'walk_req_ready missing' \
	    $(HANDOFF_CHECK_VIEWS) ports --design $(TOP) --netlist $(HANDOFF)/$(TOP)/$(TOP).v \
	    --lef $(HANDOFF)/$(TOP)/$(TOP).lef --lib $(HANDOFF_BAD_VIEWS)/$(TOP)_SS.lib
	@$(CHECK_EXPECT_FAIL) 'hand-off corners, the top SS view given as its FF view' \
	    $(HANDOFF_BAD_VIEWS)/corners.log 'arcs where .* is not the faster view' \
	    $(HANDOFF_CHECK_VIEWS) corners --design $(TOP) --slow $(HANDOFF)/$(TOP)/$(TOP)_SS.lib \
	    --fast $(HANDOFF)/$(TOP)/$(TOP)_SS.lib
	@$(CHECK_EXPECT_FAIL) 'hand-off model timing, the SS model against flat timing at FF' \
	    $(HANDOFF_BAD_VIEWS)/timing.log 'model timing at FF: [0-9]+ ports beyond' \
	    $(HANDOFF_CHECK_VIEWS) timing --corner FF --flat $(HANDOFF_CHECKS)/model_timing/flat_FF.txt \
	    --model $(HANDOFF_CHECKS)/model_timing/model_SS.txt --margin $(HANDOFF_MODEL_MARGIN) \
	    --bounded $(HANDOFF_MODEL_BOUNDED)
	@$(handoff_bad_case) gds-unmerged $(HANDOFF_BAD_VIEWS)/$(TOP).gds
	@$(CHECK_EXPECT_FAIL) 'hand-off GDS, a top of eight empty slice cells' \
	    $(HANDOFF_BAD_VIEWS)/gds.log '$(SLICE) has 0 shapes and 0 instances: not merged' \
	    $(HANDOFF_CHECK_VIEWS) gds --design $(TOP) --gds $(HANDOFF_BAD_VIEWS)/$(TOP).gds --macro $(SLICE) --copies 8
	@$(handoff_bad_case) scan-group $(B)/$(TOP)/final/$(TOP).scan.json $(HANDOFF_BAD_VIEWS)/$(TOP).scan.json
	@$(CHECK_EXPECT_FAIL) 'hand-off scan definition, chain 0 through slice 1' \
	    $(HANDOFF_BAD_VIEWS)/scan.log 'slices with chains in several groups' \
	    $(CHECK_PYTHON) scripts/handoff_scan.py --definition $(HANDOFF_BAD_VIEWS)/$(TOP).scan.json \
	    --top $(HANDOFF_BAD_VIEWS)/$(TOP).scan.json --out $(HANDOFF_BAD_VIEWS)/scan_out.json
	@cp $(HANDOFF)/$(TOP)/$(TOP).bumps.csv $(HANDOFF_BAD_VIEWS)/set/$(TOP)/
	@: > $(HANDOFF_BAD_VIEWS)/set/$(TOP)/$(TOP).v
	@printf '%s\n' $(HANDOFF_BAD_VIEWS)/set/$(TOP)/$(TOP).bumps.csv $(HANDOFF_BAD_VIEWS)/set/$(TOP)/$(TOP).v \
	    > $(HANDOFF_BAD_VIEWS)/expected.txt
	@$(CHECK_EXPECT_FAIL) 'hand-off manifest, a set with an empty netlist' \
	    $(HANDOFF_BAD_VIEWS)/manifest.log 'HANDOFF EMPTY: .*/$(TOP).v' \
	    $(CHECK_PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_BAD_VIEWS)/set \
	    --expect $(HANDOFF_BAD_VIEWS)/expected.txt --out $(HANDOFF_BAD_VIEWS)/set/manifest.tsv
