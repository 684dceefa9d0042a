SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
-include tools/sim.mk
-include scripts/checks.mk
-include scripts/ir.mk
-include scripts/capture.mk
-include scripts/rules.mk
-include scripts/skew.mk

B     := build
SLICE := lltlb_slice
TOP   := lltlb_top

# KIT
# The flow's install; the machine's environment names it, and a bare
# environment gets the usual place.
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM
VTS          := RVT LVT SLVT
kit_libs      = $(foreach vt,$(VTS), \
                  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS    := $(call kit_libs,SS)
CORNERS      := SS TT FF
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB     := $(NLDM)/fakeram_256x128.lib

# SOURCES
WRAPPERS      := rtl/lltlb_sram.v rtl/lltlb_clock_gate.v rtl/lltlb_clock_mux.v \
                 rtl/lltlb_sync2.v rtl/lltlb_reset_sync.v
SLICE_SOURCES ?= $(sort $(wildcard rtl/lltlb_slice*.v))
ALL_SOURCES   ?= $(sort $(wildcard rtl/*.v))
SLICE_SDC     ?= constraints/$(SLICE)/flow.sdc
TOP_SDC       ?= constraints/$(TOP)/flow.sdc
SETTINGS_$(SLICE) ?= flow/settings/$(SLICE).tcl
SETTINGS_$(TOP)   ?= flow/settings/$(TOP).tcl
SLICE_VIEWS_SDC ?= constraints/$(SLICE)/views.sdc
SDC_HELPER_DIR := /opt/signoff

# Pictures about 1,600 pixels wide.
IMAGE_RESOLUTION_$(SLICE) := 0.1
IMAGE_RESOLUTION_$(TOP)   := 0.2

SLICE_VIEWS   := $(B)/$(SLICE)/views/$(SLICE).lef $(foreach corner,$(CORNERS),$(B)/$(SLICE)/views/$(SLICE)_$(corner).lib)
SLICE_FINAL_VIEWS := $(B)/$(SLICE)/final/$(SLICE).lef $(foreach corner,$(CORNERS),$(B)/$(SLICE)/final/$(SLICE)_$(corner).lib)
# The top is laid out on the routed slice's views, or with
# SLICE_VIEW_STAGE=views on those of the placed slice.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_DIR   := $(B)/$(SLICE)/$(SLICE_VIEW_STAGE)
TOP_SLICE_VIEWS  := $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE_FINAL_VIEWS),$(SLICE_VIEWS))

# LEVELS
$(B)/$(SLICE)/%: LEVEL            = $(SLICE)
$(B)/$(SLICE)/%: LEVEL_RTL        = $(SLICE_SOURCES) $(WRAPPERS)
$(B)/$(SLICE)/%: LEVEL_SDC        = $(SLICE_SDC)
$(B)/$(SLICE)/%: LEVEL_MACRO_LIBS = $(SRAM_LIB)
$(B)/$(SLICE)/%: LEVEL_MACRO_LEFS = $(SRAM_LEF)
$(B)/$(SLICE)/%: LEVEL_BLACKBOXES =
$(B)/$(SLICE)/%: LEVEL_CLOCKS     = clk
$(B)/$(SLICE)/%: LEVEL_CONSTANTS  = scan_en=0
$(B)/$(SLICE)/%: LEVEL_REMOVED_PORTS = scan_out

$(B)/$(TOP)/%: LEVEL              = $(TOP)
$(B)/$(TOP)/%: LEVEL_RTL          = $(ALL_SOURCES)
$(B)/$(TOP)/%: LEVEL_SDC          = $(TOP_SDC)
$(B)/$(TOP)/%: LEVEL_CLOCKS       = clk_core clk_fabric
$(B)/$(TOP)/%: LEVEL_CONSTANTS    = scan_en=0
$(B)/$(TOP)/%: LEVEL_REMOVED_PORTS = scan_out
# The top is synthesized with the slice as a black box, or with
# TOP_SLICE_VIEW=liberty on the slice's timing view.
TOP_SLICE_VIEW ?= blackbox
ifeq ($(TOP_SLICE_VIEW),liberty)
$(B)/$(TOP)/%: LEVEL_MACRO_LIBS   = $(B)/$(SLICE)/views/$(SLICE)_SS.lib
$(B)/$(TOP)/%: LEVEL_MACRO_LEFS   = $(B)/$(SLICE)/views/$(SLICE).lef
$(B)/$(TOP)/%: LEVEL_BLACKBOXES   =
TOP_SYNTH_NEEDS := $(SLICE_VIEWS)
else
$(B)/$(TOP)/%: LEVEL_MACRO_LIBS   =
$(B)/$(TOP)/%: LEVEL_MACRO_LEFS   =
$(B)/$(TOP)/%: LEVEL_BLACKBOXES   = $(SLICE)
TOP_SYNTH_NEEDS :=
endif

# The flow's SDC sources the rest of its level's folder and the port budget
# helper, so the stamps hold them all.
# The top's views SDC is read only by the hand-off's views step, which
# stamps it itself, so a change to it does not redo the layout.
$(B)/%: LEVEL_SDC_FILES = $(sort $(filter-out constraints/$(TOP)/views.sdc,$(wildcard $(dir $(LEVEL_SDC))*.sdc))) \
    $(SDC_HELPER_DIR)/sdc.tcl

# Layout stages read these.
$(B)/%: export FLOW_PLATFORM  = $(PLATFORM_DIR)
$(B)/%: export FLOW_DESIGN    = $(LEVEL)
$(B)/%: export FLOW_SETTINGS  = $(SETTINGS_$(LEVEL))
$(B)/%: export FLOW_SDC       = $(LEVEL_SDC)
$(B)/%: export FLOW_STAGE_DIR = $(@D)
$(B)/$(SLICE)/%: export FLOW_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
$(B)/$(SLICE)/%: export FLOW_LIBS = $(CELL_LIBS) $(SRAM_LIB)
$(B)/$(TOP)/%: export FLOW_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(SLICE_VIEW_DIR)/$(SLICE).lef
$(B)/$(TOP)/%: export FLOW_LIBS   = $(CELL_LIBS) $(SLICE_VIEW_DIR)/$(SLICE)_SS.lib
$(B)/$(SLICE)/%: export FLOW_FAST_LIBS = $(call kit_libs,FF) $(SRAM_LIB)
$(B)/$(TOP)/%: export FLOW_FAST_LIBS   = $(call kit_libs,FF) $(SLICE_VIEW_DIR)/$(SLICE)_FF.lib
$(B)/%: export FLOW_HOOKS = $(LAYOUT_HOOKS)

FLOW_COMMON := flow/common.tcl $(LAYOUT_HOOKS)
FLOW_SLICE_FLOORPLAN := flow/floorplan_slice.tcl flow/pins_slice.tcl flow/grid_slice.tcl
FLOW_TOP_FLOORPLAN   := flow/floorplan_top.tcl flow/pins_top.tcl flow/grid_top.tcl flow/regions_top.tcl
FLOW_PLACE           := flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl

# STAGES
# Each stage has a stamp of its inputs' content. The stamp is rewritten only
# when that content changes, and the stage's results depend on the stamp.
define LEVEL_STAGES
$(B)/$(1)/synth/inputs.stamp: $(4) FORCE
	@scripts/flow_stamp $$@ $$(LEVEL_RTL) $$(LEVEL_SDC_FILES) $$(CELL_LIBS) $$(LEVEL_MACRO_LIBS) \
	    $$(TECH_LEF) $$(CELL_LEFS) $$(LEVEL_MACRO_LEFS) $$(SYNTH_WORDS)

$(B)/$(1)/synth/$(1).v: $(B)/$(1)/synth/inputs.stamp
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages
	@$$(RUN_SYNTH)

$(B)/$(1)/floorplan/inputs.stamp: $(B)/$(1)/synth/$(1).v $(3) FORCE
	@scripts/flow_stamp $$@ $$< $$(LEVEL_SDC_FILES) $$(FLOW_LEFS) $$(FLOW_LIBS) $(FLOW_COMMON) \
	    $(2) flow/scan_swap.tcl $$(SETTINGS_$(1)) $$(LAYOUT_WORDS)

$(B)/$(1)/floorplan/$(1).odb: export FLOW_NETLIST = $(B)/$(1)/synth/$(1).v
$(B)/$(1)/floorplan/$(1).odb: $(B)/$(1)/floorplan/inputs.stamp
	@echo "floorplan of $(1)"
	@$$(call RUN_LAYOUT,$$(firstword $(2)),floorplan)

$(B)/$(1)/place/inputs.stamp: $(B)/$(1)/floorplan/$(1).odb FORCE
	@scripts/flow_stamp $$@ $$< $$(LEVEL_SDC_FILES) $$(FLOW_LEFS) $$(FLOW_LIBS) $(FLOW_COMMON) \
	    $(FLOW_PLACE) $$(SETTINGS_$(1)) $$(LAYOUT_WORDS)

$(B)/$(1)/place/$(1).odb: export FLOW_INPUT_DB = $(B)/$(1)/floorplan/$(1).odb
$(B)/$(1)/place/$(1).odb: $(B)/$(1)/place/inputs.stamp
	@echo "placement of $(1)"
	@$$(call RUN_LAYOUT,flow/place.tcl,place)

# The placement stage writes the placed scan definition beside its database.
$(B)/$(1)/place/$(1).scan.json: $(B)/$(1)/place/$(1).odb
	@test -f $$@ || { echo "placement of $(1) wrote no $$@"; exit 1; }

$(B)/$(1)/place/$(1).png: $(B)/$(1)/place/$(1).odb flow/image.tcl $$(SETTINGS_$(1))
	@echo "picture of the placed $(1)"
	@FLOW_DEF=$(B)/$(1)/place/$(1).def FLOW_IMAGE=$$(abspath $$@) FLOW_IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(1)) \
	    FLOW_CONGESTION_IMAGE=$$(abspath $$(@:.png=_congestion.png)) \
	    QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $$(@D)/image.log 2>&1
endef

$(eval $(call LEVEL_STAGES,$(SLICE),$(FLOW_SLICE_FLOORPLAN),,))
$(eval $(call LEVEL_STAGES,$(TOP),$(FLOW_TOP_FLOORPLAN),$(TOP_SLICE_VIEWS),$(TOP_SYNTH_NEEDS)))

# SLICE VIEWS
# The top is planned on views of the placed slice: its abstract and a timing
# model of each corner with estimated wires, until the routed slice replaces
# them. Each corner has a session of its own, since a session with several
# would give every view the slow corner's clock to output.
$(B)/$(SLICE)/views/inputs.stamp: $(B)/$(SLICE)/place/$(SLICE).odb FORCE
	@scripts/flow_stamp $@ $< $(SLICE_VIEWS_SDC) $(FLOW_COMMON) flow/views.tcl \
	    $(SETTINGS_$(SLICE)) $(foreach corner,$(CORNERS),$(call kit_libs,$(corner))) $(LAYOUT_WORDS)

$(SLICE_VIEWS) &: export FLOW_INPUT_DB = $(B)/$(SLICE)/place/$(SLICE).odb
$(SLICE_VIEWS) &: export FLOW_VIEWS_SDC = $(SLICE_VIEWS_SDC)
$(SLICE_VIEWS) &: $(B)/$(SLICE)/views/inputs.stamp
	@echo "views of $(SLICE)"
	@$(foreach corner,$(CORNERS),FLOW_VIEW_CORNER=$(corner) \
	    FLOW_LIBS="$(call kit_libs,$(corner)) $(SRAM_LIB)" $(call RUN_LAYOUT,flow/views.tcl,views_$(corner));)

# STAGES AFTER PLACEMENT
# Clock tree, routing, fill and GDS, and the ECO on the final database. Each
# of them repairs at the slow and the fast corner, so the fast libraries are
# among their inputs. A trial settings file sources the level's own, so both
# are stamped.
FLOW_LATE    := $(FLOW_COMMON) flow/corners.tcl flow/report_timing.tcl $(LAYOUT_HOOKS)
FLOW_CTS_$(SLICE) := flow/cts_slice.tcl flow/cts_repair.tcl
FLOW_CTS_$(TOP)   := flow/cts_top.tcl flow/trunk_top.tcl flow/cts_repair.tcl
# The top's routing stage balances the shift edges with the measuring script.
FLOW_ROUTE_$(TOP) := flow/report_shift_edges.tcl
LATE_WORDS    = $$(LEVEL_SDC_FILES) $$(FLOW_LEFS) $$(FLOW_LIBS) $$(FLOW_FAST_LIBS) $(FLOW_LATE) \
                $$(SETTINGS_$(1)) flow/settings/$(1).tcl

PLATFORM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit has no layout of the SRAM, so its cell stays empty in the GDS and
# is read as a black box.
GDS_ALLOW_EMPTY := fakeram_256x128
GDS_CELLS_$(SLICE) := $(PLATFORM_GDS)
GDS_CELLS_$(TOP)   := $(PLATFORM_GDS) $(B)/$(SLICE)/final/$(SLICE).gds
GDS_MERGE = $(PYTHON_EXE) flow/merge_gds.py

define LATE_STAGES
$(B)/$(1)/cts/inputs.stamp: $(B)/$(1)/place/$(1).odb $(3) FORCE
	@scripts/flow_stamp $$@ $$< $(LATE_WORDS) $(FLOW_CTS_$(1)) $(3) $$(LAYOUT_WORDS)

$(B)/$(1)/cts/$(1).odb: export FLOW_INPUT_DB = $(B)/$(1)/place/$(1).odb
$(B)/$(1)/cts/$(1).odb: $(B)/$(1)/cts/inputs.stamp
	@echo "clock tree of $(1)"
	@$$(call RUN_LAYOUT,$(firstword $(FLOW_CTS_$(1))),cts)

$(B)/$(1)/route/inputs.stamp: $(B)/$(1)/cts/$(1).odb FORCE
	@scripts/flow_stamp $$@ $$< $(LATE_WORDS) flow/route.tcl $(FLOW_ROUTE_$(1)) $$(LAYOUT_WORDS)

$(B)/$(1)/route/$(1).odb: export FLOW_INPUT_DB = $(B)/$(1)/cts/$(1).odb
$(B)/$(1)/route/$(1).odb: $(B)/$(1)/route/inputs.stamp
	@echo "routing of $(1)"
	@$$(call RUN_LAYOUT,flow/route.tcl,route)

# The ECO stage sits between routing and fill, so that fill, extraction,
# the GDS and every view follow from its database.
$(B)/$(1)/eco/inputs.stamp: $(B)/$(1)/route/$(1).odb FORCE
	@scripts/flow_stamp $$@ $$< $(LATE_WORDS) flow/eco.tcl $$(LAYOUT_WORDS)

$(B)/$(1)/eco/$(1).odb: export FLOW_INPUT_DB = $(B)/$(1)/route/$(1).odb
$(B)/$(1)/eco/$(1).odb: $(B)/$(1)/eco/inputs.stamp
	@echo "ECO of $(1)"
	@$$(call RUN_LAYOUT,flow/eco.tcl,eco)

$(B)/$(1)/final/inputs.stamp: $(B)/$(1)/eco/$(1).odb $(GDS_CELLS_$(1)) FORCE
	@scripts/flow_stamp $$@ $$< $(LATE_WORDS) flow/final.tcl flow/merge_gds.py $(KLAYOUT_TECH) \
	    $(GDS_CELLS_$(1)) $$(LAYOUT_WORDS) $(GDS_ALLOW_EMPTY)

$(B)/$(1)/final/$(1).odb $(B)/$(1)/final/$(1).gds &: export FLOW_INPUT_DB = $(B)/$(1)/eco/$(1).odb
$(B)/$(1)/final/$(1).odb $(B)/$(1)/final/$(1).gds &: $(B)/$(1)/final/inputs.stamp
	@echo "fill and GDS of $(1)"
	@$$(call RUN_LAYOUT,flow/final.tcl,final)
	@$$(GDS_MERGE) --def $(B)/$(1)/final/$(1).def --top $(1) --tech $(KLAYOUT_TECH) \
	    --lef $$(FLOW_LEFS) --cells $(GDS_CELLS_$(1)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(B)/$(1)/final/$(1).gds > $(B)/$(1)/final/gds.log 2>&1 || { tail -20 $(B)/$(1)/final/gds.log; exit 1; }

$(B)/$(1)/final/$(1).png: $(B)/$(1)/final/$(1).odb flow/image.tcl
	@echo "picture of the routed $(1)"
	@FLOW_DEF=$(B)/$(1)/final/$(1).def FLOW_IMAGE=$$(abspath $$@) FLOW_IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(1)) \
	    QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $$(@D)/image.log 2>&1

endef

$(eval $(call LATE_STAGES,$(SLICE),,))
$(eval $(call LATE_STAGES,$(TOP),,$(TOP_SLICE_VIEWS)))

# SHIFT EDGES
# The groups' shift and capture edges and the clock latency of the routed
# top, on its extracted wires, one corner a session as sign-off times them.
SHIFT_EDGE_CORNERS := SS FF
SHIFT_EDGE_MODES   := shift capture func
SHIFT_EDGE_REPORTS := $(foreach corner,$(SHIFT_EDGE_CORNERS),$(B)/$(TOP)/shift_edges/shift_edges_$(corner).txt)

$(SHIFT_EDGE_REPORTS) &: export FLOW_INPUT_DB = $(B)/$(TOP)/final/$(TOP).odb
$(SHIFT_EDGE_REPORTS) &: export FLOW_SPEF = $(B)/$(TOP)/final/$(TOP).spef
$(SHIFT_EDGE_REPORTS) &: $(B)/$(TOP)/final/$(TOP).odb flow/shift_edges_top.tcl flow/report_shift_edges.tcl \
    $(foreach mode,$(SHIFT_EDGE_MODES),constraints/$(TOP)/$(mode).sdc)
	@echo "shift edges of $(TOP)"
	@mkdir -p $(@D)
	@$(foreach corner,$(SHIFT_EDGE_CORNERS),$(foreach mode,$(SHIFT_EDGE_MODES), \
	    FLOW_VIEW_CORNER=$(corner)$(if $(filter-out shift,$(mode)),_$(mode)) FLOW_SDC=constraints/$(TOP)/$(mode).sdc \
	    FLOW_LIBS="$(call kit_libs,$(corner)) $(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib" \
	    $(call RUN_LAYOUT,flow/shift_edges_top.tcl,shift_edges_$(corner)_$(mode));))

# FINAL SLICE VIEWS
# The abstract and timing views of the routed slice, on its extracted
# wires, one corner a session. They go beside the final database, where the
# top's flow and sign-off read them.
$(B)/$(SLICE)/final/views.stamp: $(B)/$(SLICE)/final/$(SLICE).odb FORCE
	@scripts/flow_stamp $@ $< $(B)/$(SLICE)/final/$(SLICE).spef $(SLICE_VIEWS_SDC) $(FLOW_COMMON) \
	    flow/views_final.tcl $(SETTINGS_$(SLICE)) flow/settings/$(SLICE).tcl \
	    $(foreach corner,$(CORNERS),$(call kit_libs,$(corner))) $(LAYOUT_WORDS)

$(SLICE_FINAL_VIEWS) &: export FLOW_INPUT_DB = $(B)/$(SLICE)/final/$(SLICE).odb
$(SLICE_FINAL_VIEWS) &: export FLOW_SPEF = $(B)/$(SLICE)/final/$(SLICE).spef
$(SLICE_FINAL_VIEWS) &: export FLOW_VIEWS_SDC = $(SLICE_VIEWS_SDC)
$(SLICE_FINAL_VIEWS) &: export FLOW_VIEW_DIR = $(B)/$(SLICE)/final
$(SLICE_FINAL_VIEWS) &: export FLOW_STAGE_DIR = $(B)/$(SLICE)/final/views
$(SLICE_FINAL_VIEWS) &: $(B)/$(SLICE)/final/views.stamp
	@echo "final views of $(SLICE)"
	@mkdir -p $(B)/$(SLICE)/final/views
	@$(foreach corner,$(CORNERS),FLOW_VIEW_CORNER=$(corner) \
	    FLOW_LIBS="$(call kit_libs,$(corner)) $(SRAM_LIB)" $(call RUN_LAYOUT,flow/views_final.tcl,views/views_$(corner));)

# SCAN DEFINITION
# The chains of the final netlist, traced from port to port and held to the
# placement's definition. OpenROAD reads the DEF that the final stage writes
# beside its database, because it can't read the router's database. The top's
# chains through the slices take their length from the slice's definition.
define SCAN_DEFINITION
$(B)/$(1)/final/$(1).scan.json: export FLOW_DEF = $(B)/$(1)/final/$(1).def
$(B)/$(1)/final/$(1).scan.json: export FLOW_SCAN_PLACED = $(B)/$(1)/place/$(1).scan.json
$(B)/$(1)/final/$(1).scan.json: export FLOW_SLICE_SCAN = $(2)
$(B)/$(1)/final/$(1).scan.json: $(B)/$(1)/final/$(1).odb $(B)/$(1)/place/$(1).scan.json $(2) \
    flow/scan_definition.tcl $$(SETTINGS_$(1))
	@echo "scan definition of the routed $(1)"
	@FLOW_SCAN_DEFINITION=$$@ openroad -threads 2 -no_splash -exit flow/scan_definition.tcl \
	    > $$(@D)/scan_definition.log 2>&1 || { grep -E '^(scan definition|Error)' $$(@D)/scan_definition.log | tail -25; exit 1; }
endef

$(eval $(call SCAN_DEFINITION,$(SLICE),))
$(eval $(call SCAN_DEFINITION,$(TOP),$(B)/$(SLICE)/final/$(SLICE).scan.json))

# The trace must pass on the slice's final DEF and fail on three copies: with
# the scan inputs of a cell of chain 3 and one of chain 4 swapped, with the
# two cells exchanged, and with chain 3 cut. It joins the bad-input checks.
SCAN_BAD := $(CHECKS)/bad_scan_definition
scan_trace = env FLOW_DESIGN=$(SLICE) FLOW_SETTINGS=$(SETTINGS_$(SLICE)) \
    FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" FLOW_DEF=$(1) \
    FLOW_SCAN_PLACED=$(B)/$(SLICE)/place/$(SLICE).scan.json FLOW_SCAN_DEFINITION=$(2) \
    openroad -threads 2 -no_splash -exit flow/scan_definition.tcl

.PHONY: check-bad-scan-definition
check-bad-inputs: check-bad-scan-definition
check-bad-scan-definition:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@$(call scan_trace,$(B)/$(SLICE)/final/$(SLICE).def,$(SCAN_BAD)/good.scan.json) > $(SCAN_BAD)/good.log 2>&1 \
	    || { grep -E '^(scan definition|Error)' $(SCAN_BAD)/good.log; echo "the unchanged slice does not trace"; exit 1; }
	@for fault in swap exchange cut; do \
	    $(CHECK_PYTHON) tests/cases/scan_definition_bad_def.py $$fault $(B)/$(SLICE)/final/$(SLICE).def \
	        $(B)/$(SLICE)/place/$(SLICE).scan.json $(SCAN_BAD)/$$fault.def || exit 1; \
	done
	@$(CHECK_EXPECT_FAIL) 'scan definition, slice DEF with scan inputs of chains 3 and 4 swapped' \
	    $(SCAN_BAD)/swap.log 'chain 3 ends at port scan_out\[4\]' \
	    $(call scan_trace,$(SCAN_BAD)/swap.def,$(SCAN_BAD)/swap.scan.json)
	@$(CHECK_EXPECT_FAIL) 'scan definition, slice DEF with cells of chains 3 and 4 exchanged' \
	    $(SCAN_BAD)/exchange.log 'chain 3 differs from placement: 1 cells added' \
	    $(call scan_trace,$(SCAN_BAD)/exchange.def,$(SCAN_BAD)/exchange.scan.json)
	@$(CHECK_EXPECT_FAIL) 'scan definition, slice DEF with chain 3 cut' $(SCAN_BAD)/cut.log \
	    'chain 3 is cut after' $(call scan_trace,$(SCAN_BAD)/cut.def,$(SCAN_BAD)/cut.scan.json)

# HAND-OFF
# What chip integration takes, gathered into build/handoff/LEVEL from the
# final layouts and the sign-off's IR runs. It builds no layout, so that the
# set stays the one that was signed off. An input that is missing or stale
# fails it with the file named. Staleness is judged by content, as make
# judges the stages: a file is stale when the stamp of the stage that made
# it no longer holds the content of every file that it names, or when the
# file is older than that stamp, which is rewritten only when the content
# changes. A stage rerun on the same content is no cause to fail. An IR run
# is judged by the hashes that sign-off recorded of the files that it read
# from the build.
HANDOFF       := $(B)/handoff
HANDOFF_MODES := func shift capture bist
IR_MODES      := func shift
IR_NETS       := VDD VSS

# The files of lines "file PATH HASH" on standard input whose content
# differs from the hash
handoff_changed = while read -r kind path digest; do \
        [ "$$kind" = file ] || continue; \
        [ -f "$$path" ] && [ "$$(sha256sum < "$$path" | cut -d' ' -f1)" = "$$digest" ] || echo "$$path"; \
    done

# $(1) inputs, $(2) the stamp of the stage that made them, if any
handoff_need = missing=0; for input in $(1); do \
        [ -f $$input ] || { echo "HANDOFF MISSING: $$input"; missing=1; continue; }; \
        $(if $(2),[ $(2) -nt $$input ] && { echo "HANDOFF STALE: $$input is older than its stamp $(2)"; missing=1; };) \
    done; \
    $(if $(2),if [ -f $(2) ]; then \
        for changed in $$($(handoff_changed) < $(2)); do \
            echo "HANDOFF STALE: $$changed changed since $(2) was written for $(notdir $(1))"; missing=1; \
        done; \
    else echo "HANDOFF MISSING: $(2)"; missing=1; fi;) \
    [ $$missing = 0 ]

# $(1) the report of a sign-off run
handoff_run_inputs = python3 -c 'import json, sys; \
    [print("file", path, digest) for path, digest in json.load(open(sys.argv[1]))["inputs"].items() \
     if path.startswith("$(B)/")]' $(1)

# $(1) level, $(2) the libraries of its macros at SS
define HANDOFF_LEVEL
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/%:
	@$$(call handoff_need,$(B)/$(1)/final/$$*,$(B)/$(1)/final/inputs.stamp)
	@mkdir -p $$(@D) && cp $(B)/$(1)/final/$$* $$@

# One SDC a mode, read on the routed netlist with sign-off's extraction and
# written out flat, so that it no longer sources the port budget helpers.
$(HANDOFF)/$(1)/$(1)_%.sdc:
	@$$(call handoff_need,$(B)/$(1)/final/$(1).v,$(B)/$(1)/final/inputs.stamp)
	@$$(call handoff_need,$(call handoff_spef,$(1),SS) constraints/$(1)/$$*.sdc $(2))
	@$$(call handoff_run_fresh,$(call signoff_run,$(1),func))
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@SDC_LIBS="$$(CELL_LIBS) $(2)" SDC_NETLIST=$(B)/$(1)/final/$(1).v SDC_DESIGN=$(1) \
	    SDC_SPEF=$(call handoff_spef,$(1),SS) SDC_CONSTRAINTS=constraints/$(1)/$$*.sdc SDC_OUT=$$@ \
	    sta -no_splash -exit scripts/write_mode_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/$(1)_$$*_sdc.log; echo "HANDOFF FAIL: $$@ not written"; exit 1; }

HANDOFF_FILES += $(foreach file,$(1).gds $(1).v,$(HANDOFF)/$(1)/$(file)) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
endef

# $(1) level, $(2) mode, $(3) supply net. The shift-mode run is the level's
# sign-off variant "-shift"; the top's functional run is its variant "-func".
FUNC_VARIANT_$(TOP) := -func
signoff_run = $(B)/signoff/$(1)$(if $(filter shift,$(2)),-shift,$(FUNC_VARIANT_$(1)))
# $(1) level, $(2) corner. Sign-off's extraction, from the functional run.
handoff_spef = $(call signoff_run,$(1),func)/parasitics/$(2).spef
define HANDOFF_IR
$(HANDOFF)/$(1)/ir/$(1)_$(2)_$(3).png $(HANDOFF)/$(1)/ir/$(1)_$(2)_$(3).txt &:
	@$$(call handoff_need,$(call signoff_run,$(1),$(2))/ir/$(3).voltage.csv \
	    $(call signoff_run,$(1),$(2))/ir/$(3).log $(call signoff_run,$(1),$(2))/report.json)
	@inputs=$$$$($$(call handoff_run_inputs,$(call signoff_run,$(1),$(2))/report.json)) && [ -n "$$$$inputs" ] \
	    || { echo "HANDOFF STALE: $(call signoff_run,$(1),$(2))/report.json records no file of the build"; exit 1; }; \
	stale=0; for changed in $$$$($$(handoff_changed) <<< "$$$$inputs"); do \
	    echo "HANDOFF STALE: $$$$changed changed since the run $(call signoff_run,$(1),$(2)) read it"; stale=1; \
	done; [ $$$$stale = 0 ]
	@mkdir -p $$(@D)
	@python3 scripts/ir_map.py --title "$(1) $(3), $(2) mode" --def $(B)/$(1)/final/$(1).def \
	    --voltage $(call signoff_run,$(1),$(2))/ir/$(3).voltage.csv \
	    --log $(call signoff_run,$(1),$(2))/ir/$(3).log \
	    --png $(HANDOFF)/$(1)/ir/$(1)_$(2)_$(3).png --text $(HANDOFF)/$(1)/ir/$(1)_$(2)_$(3).txt

HANDOFF_FILES += $(HANDOFF)/$(1)/ir/$(1)_$(2)_$(3).png
endef

$(eval $(call HANDOFF_LEVEL,$(SLICE),$(SRAM_LIB)))
$(eval $(call HANDOFF_LEVEL,$(TOP),$(B)/$(SLICE)/final/$(SLICE)_SS.lib))
$(foreach level,$(SLICE) $(TOP),$(foreach mode,$(IR_MODES),$(foreach net,$(IR_NETS), \
    $(eval $(call HANDOFF_IR,$(level),$(mode),$(net))))))

# The slice's abstract goes with it (its timing views are in handoff.mk).
$(HANDOFF)/$(SLICE)/$(SLICE).lef:
	@$(call handoff_need,$(B)/$(SLICE)/final/$(SLICE).lef,$(B)/$(SLICE)/final/views.stamp)
	@mkdir -p $(@D) && cp $(B)/$(SLICE)/final/$(SLICE).lef $@

HANDOFF_FILES += $(HANDOFF)/$(SLICE)/$(SLICE).lef

# The top's views, the sign-off parasitics, the scan definitions with their
# phases, the read-back checks and the manifest.
-include scripts/handoff.mk

# Every file is gathered afresh, and a missing one does not stop the others.
# A failed write of the top's views shows as their files missing.
.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	-@$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_LAYOUTS)) views-final-top
	@$(MAKE) --no-print-directory -k $(HANDOFF_FILES) \
	    || { echo "HANDOFF FAIL: the inputs named above are missing, empty or stale, or a read-back failed"; exit 1; }
	@echo "HANDOFF PASS: $(words $(HANDOFF_FILES)) files, their IR notes and the manifest in $(HANDOFF)"

# The hand-off must fail on a slice view whose final database has changed
# since the view was made, and pass after a rerun of the final stage that
# rewrote the same database. The case is a small copy of the slice's final
# folder: a database, a view and the views' stamp.
HANDOFF_BAD := $(CHECKS)/bad_handoff
handoff_bad = $(MAKE) --no-print-directory B=$(HANDOFF_BAD) $(HANDOFF_BAD)/handoff/$(SLICE)/$(SLICE).lef

.PHONY: check-bad-handoff
check-bad-inputs: check-bad-handoff
check-bad-handoff:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/$(SLICE)/final
	@echo "routed database" > $(HANDOFF_BAD)/$(SLICE)/final/$(SLICE).odb
	@scripts/flow_stamp $(HANDOFF_BAD)/$(SLICE)/final/views.stamp $(HANDOFF_BAD)/$(SLICE)/final/$(SLICE).odb
	@sleep 1 && echo "abstract" > $(HANDOFF_BAD)/$(SLICE)/final/$(SLICE).lef
	@sleep 1 && cp $(HANDOFF_BAD)/$(SLICE)/final/$(SLICE).odb $(HANDOFF_BAD)/$(SLICE)/final/rerun.odb
	@mv $(HANDOFF_BAD)/$(SLICE)/final/rerun.odb $(HANDOFF_BAD)/$(SLICE)/final/$(SLICE).odb
	@rm -rf $(HANDOFF_BAD)/handoff && $(handoff_bad) > $(HANDOFF_BAD)/same.log 2>&1 \
	    || { cat $(HANDOFF_BAD)/same.log; echo "the hand-off fails on a database rewritten with the same content"; exit 1; }
	@echo "rerouted database" > $(HANDOFF_BAD)/$(SLICE)/final/$(SLICE).odb
	@rm -rf $(HANDOFF_BAD)/handoff
	@$(CHECK_EXPECT_FAIL) 'hand-off, slice abstract made from a database that has changed since' \
	    $(HANDOFF_BAD)/changed.log 'HANDOFF STALE: .*$(SLICE).odb changed since .*views.stamp' $(handoff_bad)

# TARGETS
.PHONY: all synth-slice floorplan-slice place-slice views-slice synth-top floorplan-top \
        place-top images ci-flow ci test signoff equiv-slice equiv-top model FORCE \
        cts-slice route-slice final-slice views-final-slice eco-slice \
        cts-top route-top final-top eco-top final-images shift-edges-top readme-images

all: place-slice place-top images

synth-slice:     $(B)/$(SLICE)/synth/$(SLICE).v
floorplan-slice: $(B)/$(SLICE)/floorplan/$(SLICE).odb
place-slice:     $(B)/$(SLICE)/place/$(SLICE).odb
views-slice:     $(SLICE_VIEWS)
synth-top:       $(B)/$(TOP)/synth/$(TOP).v
floorplan-top:   $(B)/$(TOP)/floorplan/$(TOP).odb
place-top:       $(B)/$(TOP)/place/$(TOP).odb
images:          $(B)/$(SLICE)/place/$(SLICE).png $(B)/$(TOP)/place/$(TOP).png

cts-slice:         $(B)/$(SLICE)/cts/$(SLICE).odb
route-slice:       $(B)/$(SLICE)/route/$(SLICE).odb
final-slice:       $(B)/$(SLICE)/final/$(SLICE).gds $(B)/$(SLICE)/final/$(SLICE).png \
                   $(B)/$(SLICE)/final/$(SLICE).scan.json
views-final-slice: $(SLICE_FINAL_VIEWS)
eco-slice:         $(B)/$(SLICE)/eco/$(SLICE).odb
cts-top:           $(B)/$(TOP)/cts/$(TOP).odb
route-top:         $(B)/$(TOP)/route/$(TOP).odb
final-top:         $(B)/$(TOP)/final/$(TOP).gds $(B)/$(TOP)/final/$(TOP).png \
                   $(B)/$(TOP)/final/$(TOP).scan.json
eco-top:           $(B)/$(TOP)/eco/$(TOP).odb
final-images:      $(B)/$(SLICE)/final/$(SLICE).png $(B)/$(TOP)/final/$(TOP).png
shift-edges-top:   $(SHIFT_EDGE_REPORTS)

# CI FLOW
# The slice through placement, then the checks that fail the landing. They
# run every time, since a failed check leaves no result behind.
$(B)/$(SLICE)/checks/checks.txt: export FLOW_INPUT_DB = $(B)/$(SLICE)/place/$(SLICE).odb
$(B)/$(SLICE)/checks/checks.txt: $(B)/$(SLICE)/place/$(SLICE).odb FORCE
	@echo "checks of the placed $(SLICE)"
	@mkdir -p $(@D)
	@$(call RUN_LAYOUT,flow/checks.tcl,checks)

ci-flow: $(B)/$(SLICE)/checks/checks.txt

# What CI runs: the slice's flow and its proof, and the top placed on the
# slice's views with its own proof. CI passes SLICE_VIEW_STAGE=views, so
# that the top is placed on the placed slice and no GDS is merged.
ci: ci-flow equiv-slice equiv-top

# SIGN-OFF
# Every level from the committed files to GDS and views, then the sign-off
# runs and the project's own checks as targets of their own, then the
# hand-off set. Under make -j the slice's two runs and the own checks start
# together, and each of the top's runs once the slice's run of the same
# power variant has passed. The flat IR analysis reads the power of all four
# runs, so it comes last. Each step leaves its log and exit status in
# build/signoff/steps, and the verdict fails on a step that failed or never
# ran. The hand-off is gathered even after a failed step.
SIGNOFF_STEPS := $(addprefix signoff-,slice-func slice-shift top-func top-shift ir-flat own-checks)

.PHONY: $(SIGNOFF_STEPS)
$(SIGNOFF_STEPS): signoff-%:
	@scripts/run_signoff.sh $*

signoff-top-func: signoff-slice-func
signoff-top-shift: signoff-slice-shift
signoff-ir-flat: signoff-top-func signoff-top-shift

signoff: final-slice views-final-slice final-top
	@scripts/run_signoff.sh --clear
	-@$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)
	-@scripts/run_signoff.sh handoff
	@scripts/run_signoff.sh --verdict

# The test command: sign-off of the sources, bench and mutants at both
# levels, the CI flow, early sign-off and the floorplan check.
test:
	scripts/ci_checks.sh

# EQUIVALENCE
# The placed slice, the last netlist of the CI flow, against its RTL.
$(B)/$(SLICE)/equiv/inputs.stamp: $(B)/$(SLICE)/place/$(SLICE).odb FORCE
	@scripts/flow_stamp $@ $(B)/$(SLICE)/place/$(SLICE).v $(SLICE_SOURCES) $(WRAPPERS) \
	    $(CELL_LIBS) $(SRAM_LIB) $(EQUIV_WORDS)

$(B)/$(SLICE)/equiv/proved.txt: $(B)/$(SLICE)/equiv/inputs.stamp
	@echo "equivalence of the placed $(SLICE) with its RTL"
	@$(call RUN_EQUIV,$(B)/$(SLICE)/place/$(SLICE).v,$(B)/$(SLICE)/synth/stages)
	@cp $(@D)/report.json $@

equiv-slice: $(B)/$(SLICE)/equiv/proved.txt

# The placed top against its RTL, with each slice compared at its pins.
$(B)/$(TOP)/equiv/inputs.stamp: $(B)/$(TOP)/place/$(TOP).odb FORCE
	@scripts/flow_stamp $@ $(B)/$(TOP)/place/$(TOP).v $(ALL_SOURCES) $(CELL_LIBS) $(EQUIV_WORDS)

$(B)/$(TOP)/equiv/proved.txt: $(B)/$(TOP)/equiv/inputs.stamp
	@echo "equivalence of the placed $(TOP) with its RTL"
	@$(call RUN_EQUIV,$(B)/$(TOP)/place/$(TOP).v,$(B)/$(TOP)/synth/stages)
	@cp $(@D)/report.json $@

equiv-top: $(B)/$(TOP)/equiv/proved.txt

model:
	$(MAKE) -f model/model.mk

FORCE:

# README PICTURES
# Small copies of the routed pictures, committed with the README.
readme-images: $(B)/$(SLICE)/final/$(SLICE).png $(B)/$(TOP)/final/$(TOP).png
	mkdir -p doc/images
	convert $(B)/$(TOP)/final/$(TOP).png -resize 900x doc/images/$(TOP).png
	convert $(B)/$(SLICE)/final/$(SLICE).png -resize 500x doc/images/$(SLICE).png
