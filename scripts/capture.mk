# SCAN CAPTURE
# One capture on the top's netlist between a load and an unload of every
# chain, checked against a model of the group order. CAPTURE_ORDER lists the
# groups' capture edges in turn. The netlists and scan definitions are those
# of checks.mk.
CAPTURE_ORDER ?= 0 1 2 3
CAPTURE_OUT   ?= $(CHECKS)/capture

.PHONY: check-capture check-bad-capture

check-capture:
	@rm -rf $(CAPTURE_OUT)
	@$(CHECK_PYTHON) scripts/check_capture.py prepare --netlist $(CHECK_TOP_NETLIST) \
	    --definition $(CHECK_TOP_SCAN) --slice-netlist $(CHECK_SLICE_NETLIST) \
	    --slice-definition $(CHECK_SLICE_SCAN) --sram $(CHECK_SRAM_MODEL) --order $(CAPTURE_ORDER) \
	    --out $(CAPTURE_OUT)
	@$(call CHECK_SIMULATE,$(CAPTURE_OUT),check_capture_tb,)
	@$(CHECK_PYTHON) scripts/check_capture.py judge --out $(CAPTURE_OUT)

# The capture check joins the own checks, and its bad inputs those of the
# other checks.
CHECK_OWN += check-capture
check-bad-inputs: check-bad-capture

# BAD INPUTS
# The same netlist judged against a model in which groups 1 and 2 capture
# in each other's place, where the stage between them must show the swap.
# Then a copy of the netlist whose test controller has lost its pacing, so
# that every group captures twice with the old one-cycle spacing, where the
# controller's new error injection must be overwritten in group 1.
CAPTURE_BAD := $(CHECKS)/bad_capture

check-bad-capture:
	@rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	@$(CHECK_EXPECT_FAIL) 'scan capture, model with groups 1 and 2 swapped' $(CAPTURE_BAD)/order.log \
	    'CAPTURE .*control_stage\[2\]\.inject_valid_q\[7\] unloaded as 1, expected 0' \
	    $(CHECK_MAKE) check-capture CAPTURE_OUT=$(CAPTURE_BAD)/order \
	    CAPTURE_ORDER="$$(cat tests/cases/capture_order_swapped.txt)"
	@$(CHECK_PYTHON) tests/cases/capture_old_spacing.py $(CHECK_TOP_NETLIST) $(CAPTURE_BAD)/old_spacing.v
	@$(CHECK_EXPECT_FAIL) 'scan capture, test controller without pacing' $(CAPTURE_BAD)/spacing.log \
	    'CAPTURE .*control_stage\[1\]\.inject_valid_q\[7\] unloaded as 0, expected 1' \
	    $(CHECK_MAKE) check-capture CAPTURE_OUT=$(CAPTURE_BAD)/spacing \
	    CHECK_TOP_NETLIST=$(CAPTURE_BAD)/old_spacing.v
