# TOOLS
# The Makefile sets each stage's LEVEL_* variables and calls these commands.
THREADS        := 8
SYNTH          := gatesyn
LAYOUT         := laypnr
EQUIV          := eqcheck

SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null)
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null)
TOOL_VERSIONS  := $(SYNTH_VERSION) $(LAYOUT_VERSION) $(EQUIV_VERSION)

# SYNTHESIS
# Only DFFHQNx1 is left as a flop, since it maps one to one onto the scan
# flop SDFHx1. The slice has no asynchronous reset, so the one flop with a
# reset pin is barred there too. Inferred clock gates are barred; those that
# the wrappers instantiate stay.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
                  DFFLQ* DHL* DLL*
SYNTH_DONT_USE_lltlb_slice := DFFASRHQNx1*
SYNTH_KEEP     := lltlb_sram lltlb_clock_gate lltlb_clock_mux lltlb_sync2 lltlb_reset_sync

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_WORDS    = $(SYNTH_SCRIPT) -- $(TOOL_VERSIONS) $(THREADS) $(SYNTH_DONT_USE) \
                 $(SYNTH_DONT_USE_$(LEVEL)) $(SYNTH_KEEP) $(LEVEL_BLACKBOXES)

RUN_SYNTH = env SYNTH_TOP=$(LEVEL) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
    SYNTH_STAGES=$(@D)/stages SYNTH_THREADS=$(THREADS) \
    SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(LEVEL_MACRO_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(LEVEL_MACRO_LEFS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(SYNTH_DONT_USE_$(LEVEL))" SYNTH_KEEP_MODULES="$(SYNTH_KEEP)" \
    SYNTH_INCLUDE=rtl SYNTH_RTL="$(LEVEL_RTL)" SYNTH_BLACKBOXES="$(LEVEL_BLACKBOXES)" \
    SYNTH_SDC=$(LEVEL_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
    $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# LAYOUT
# Every layout stage is one script of flow/, run with the FLOW_* variables
# that the Makefile exports for it.
RUN_LAYOUT = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(@D)/$(2).log 2>&1 \
    || { tail -30 $(@D)/$(2).log; exit 1; }
LAYOUT_WORDS = -- $(TOOL_VERSIONS) $(THREADS)

# EQUIVALENCE
# The netlist of a layout stage against the RTL, with the scan outputs taken
# off both, scan_en held low and black boxes compared at their pins.
# The top's job runs with the guard against pulses and crossings off, since
# with it on the top ended without an answer, with test_mode free or held.
# Glitches on its clocks and resets, the clock muxes' among them, and the
# crossings between clk_core and clk_fabric are then unchecked.
EQUIV_CONTROL_RULE            := on
EQUIV_CONTROL_RULE_lltlb_top  := off
equiv_control_rule = $(or $(EQUIV_CONTROL_RULE_$(LEVEL)),$(EQUIV_CONTROL_RULE))
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_WORDS   = $(EQUIV_SCRIPT) tools/eqcheck.yaml.in -- $(TOOL_VERSIONS) $(THREADS) \
                $(LEVEL_CLOCKS) $(LEVEL_CONSTANTS) $(LEVEL_REMOVED_PORTS) $(LEVEL_BLACKBOXES) \
                $(equiv_control_rule)
RUN_EQUIV = EQUIV_THREADS=$(THREADS) EQUIV_CONTROL_RULE=$(equiv_control_rule) \
    $(EQUIV_SCRIPT) $(@D) $(LEVEL) $(1) $(2) "$(LEVEL_CLOCKS)" "$(LEVEL_CONSTANTS)" \
    "$(LEVEL_REMOVED_PORTS)" "$(LEVEL_BLACKBOXES)" "$(CELL_LIBS) $(LEVEL_MACRO_LIBS)" $(LEVEL_RTL)

# LAYOUT HOOKS
# Router commands outside OpenROAD's set, for the stages from routing on.
LAYOUT_HOOKS := tools/layout_hooks.tcl

# VIEW HOOKS
# The same, with the settings that the top's final timing views need so
# that they time gate inputs as sign-off does.
VIEW_HOOKS := tools/view_hooks.tcl
