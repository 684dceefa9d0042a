# RESET SKEW IN THE REGISTER CROSSING
# Two copies of the register block in lockstep, one seeing a reset before an
# edge and the other after it, with every mix of the two taken flop group by
# flop group (tb/lltlb_ctrl_skew_tb.sv). SKEW_RTL names the sources, so that
# a copy with a planted fault can be checked.
SKEW_MODULES := lltlb_ctrl lltlb_ctrl_fabric lltlb_ctrl_receive lltlb_ctrl_regs lltlb_ctrl_bist \
                lltlb_ctrl_counter lltlb_sync2
SKEW_RTL     ?= $(addprefix rtl/,$(addsuffix .v,$(SKEW_MODULES)))
SKEW_BENCH   := tb/lltlb_ctrl_skew_tb.sv
SKEW_OUT     ?= $(CHECKS)/skew
# 512 early sets of the slave's 9 groups and 64 of the core half's 6, for
# each of 3 transfer pairs, at 12 fabric or 20 core edges.
SKEW_TRIALS  := 22272

.PHONY: check-reset-skew check-bad-reset-skew

check-reset-skew:
	@rm -rf $(SKEW_OUT) && mkdir -p $(SKEW_OUT)
	@echo $(SKEW_BENCH) $(SKEW_RTL) | tr ' ' '\n' > $(SKEW_OUT)/sources.txt
	@: > $(SKEW_OUT)/libraries.txt
	@$(call CHECK_SIMULATE,$(SKEW_OUT),lltlb_ctrl_skew_tb,+kind=both +subsets=0)
	@{ grep '^SKEW ERROR' $(SKEW_OUT)/sim.log || true; } | head -n 8 | sed 's/^/  /'; \
	rc=$$(cat $(SKEW_OUT)/sim.rc); \
	trials=$$(sed -n 's/^SKEW FIGURES trials \([0-9]*\) .*/\1/p' $(SKEW_OUT)/sim.log); \
	verdict=$$(grep -E '^SKEW (PASS|FAIL)' $(SKEW_OUT)/sim.log | tail -n 1); \
	figures=$$(sed -n 's/^SKEW FIGURES //p' $(SKEW_OUT)/sim.log); \
	if [ "$$rc" = 0 ] && [ "$$verdict" = "SKEW PASS" ] && [ "$$trials" = $(SKEW_TRIALS) ]; then \
	    echo "CHECK RESET SKEW PASS: $$figures"; \
	else \
	    echo "CHECK RESET SKEW FAIL: simulator exit $$rc, $${verdict:-no verdict}, $${trials:-no} trials of $(SKEW_TRIALS)"; \
	    exit 1; \
	fi

CHECK_OWN += check-reset-skew
check-bad-inputs: check-bad-reset-skew

# BAD INPUT
# The slave as it was before its reset terms came from one sampled copy:
# the synchronized reset reaches its flops as data over separate paths.
SKEW_BAD ?= $(CHECK_BAD)_skew

check-bad-reset-skew:
	@rm -rf $(SKEW_BAD) && mkdir -p $(SKEW_BAD)/rtl
	@cp $(SKEW_RTL) $(SKEW_BAD)/rtl/
	@patch -s -d $(SKEW_BAD) -p1 < tests/cases/skew_reset_as_data.patch
	@$(CHECK_EXPECT_FAIL) 'reset skew, slave with the reset taken as data' $(SKEW_BAD)/skew.log \
	    'SKEW ERROR .*(not the transfer in flight|ended OKAY)' \
	    $(CHECK_MAKE) check-reset-skew SKEW_OUT=$(SKEW_BAD)/run \
	    SKEW_RTL="$(addprefix $(SKEW_BAD)/rtl/,$(notdir $(SKEW_RTL)))"
