# DESIGN RULES
# The testbench's own runs, with checkers bound into every slice and the top
# for the rules that no port shows. RULES_RTL names the sources, so that a
# copy with a planted fault can be checked.
RULES_RTL      ?= $(sort $(wildcard rtl/*.v))
RULES_CHECKERS := scripts/check_rules_slice.sv scripts/check_rules_top.sv
RULES_OUT      ?= $(CHECKS)/rules
RULES_RUNS     ?= bist resets shootdown workload
RULES_PERIOD   := +period_ns=1.176

# The judge holds which rules ride on which run.
RULES_ARGS_bist      := +test=bist +seed=9
RULES_ARGS_resets    := +test=resets +seed=10
RULES_ARGS_shootdown := +test=shootdown +then=completion_order +seed=6
RULES_ARGS_workload  := +test=workload +seed=4

.PHONY: check-rules check-bad-rules

check-rules:
	@rm -rf $(RULES_OUT)
	@$(CHECK_PYTHON) scripts/check_rules.py prepare --bench tb/bench.f --rtl $(RULES_RTL) \
	    --checkers $(RULES_CHECKERS) --runs $(RULES_RUNS) --out $(RULES_OUT)
	@$(foreach run,$(RULES_RUNS),$(call CHECK_SIMULATE,$(RULES_OUT)/$(run),lltlb_tb,$(RULES_ARGS_$(run)) $(RULES_PERIOD)) && ) true
	@$(CHECK_PYTHON) scripts/check_rules.py judge --runs $(RULES_RUNS) --out $(RULES_OUT)

CHECK_OWN += check-rules
check-bad-inputs: check-bad-rules

# BAD INPUTS
# Each patch plants one survivor of sign-off's mutant check in a copy of the
# RTL. A patch changes the module, so every instance carries the fault, and
# the expected line names the instance in which sign-off placed it (any
# slice for the chip enable of way 2).
RULES_BAD ?= $(CHECK_BAD)_rules
RULES_CASES := \
    rules_way_ce_stuck:'sram_select slice [0-7]: chip enable high on ways( [01])* 2' \
    rules_bist_no_select:'bist_words slice 0: way [0-3] word [0-9]+ read 0 and written 0 times' \
    rules_bist_busy_never:'bist_busy slice 1: the slice reports idle while its BIST engine runs' \
    rules_live_in_reset:'live_after_init slice 3: live flag 1 while the slice is in reset' \
    rules_sweep_settles_early:'sweep_settle slice 0: a sweep counted as settled while its write' \
    rules_stray_wraps:'stray_saturate top: STRAY_FILLS went from ffffffff to 00000000'

check-bad-rules:
	@rm -rf $(RULES_BAD) && mkdir -p $(RULES_BAD)
	@failed=0; for case in $(RULES_CASES); do \
	    name=$${case%%:*}; pattern=$${case#*:}; \
	    mkdir -p $(RULES_BAD)/$$name/rtl && cp $(RULES_RTL) $(RULES_BAD)/$$name/rtl/ && \
	    patch -s -d $(RULES_BAD)/$$name -p1 < tests/cases/$$name.patch || { failed=1; continue; }; \
	    $(CHECK_EXPECT_FAIL) "design rules, $$name" $(RULES_BAD)/$$name.log "RULES FAIL $$pattern" \
	        $(CHECK_MAKE) check-rules RULES_OUT=$(RULES_BAD)/$$name/runs \
	        RULES_RTL="$(addprefix $(RULES_BAD)/$$name/rtl/,$(notdir $(RULES_RTL)))" || failed=1; \
	done; test $$failed = 0
