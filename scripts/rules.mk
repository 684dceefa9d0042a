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

.PHONY: check-rules

check-rules:
	@rm -rf $(RULES_OUT)
	@$(CHECK_PYTHON) scripts/check_rules.py prepare --bench tb/bench.f --rtl $(RULES_RTL) \
	    --checkers $(RULES_CHECKERS) --runs $(RULES_RUNS) --out $(RULES_OUT)
	@$(foreach run,$(RULES_RUNS),$(call CHECK_SIMULATE,$(RULES_OUT)/$(run),lltlb_tb,$(RULES_ARGS_$(run)) $(RULES_PERIOD)) && ) true
	@$(CHECK_PYTHON) scripts/check_rules.py judge --runs $(RULES_RUNS) --out $(RULES_OUT)

CHECK_OWN += check-rules
