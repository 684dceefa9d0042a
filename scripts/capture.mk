# SCAN CAPTURE
# One capture on the top's netlist between a load and an unload of every
# chain, checked against a model of the group order. CAPTURE_ORDER lists the
# groups' capture edges in turn. The check reads the netlists and scan
# definitions of checks.mk, so this file is included after it.
CAPTURE_ORDER ?= 0 1 2 3
CAPTURE_OUT   ?= $(CHECKS)/capture

.PHONY: check-capture

check-capture:
	@rm -rf $(CAPTURE_OUT)
	@$(CHECK_PYTHON) scripts/check_capture.py prepare --netlist $(CHECK_TOP_NETLIST) \
	    --definition $(CHECK_TOP_SCAN) --slice-netlist $(CHECK_SLICE_NETLIST) \
	    --slice-definition $(CHECK_SLICE_SCAN) --sram $(CHECK_SRAM_MODEL) --order $(CAPTURE_ORDER) \
	    --out $(CAPTURE_OUT)
	@$(call CHECK_SIMULATE,$(CAPTURE_OUT),check_capture_tb,)
	@$(CHECK_PYTHON) scripts/check_capture.py judge --out $(CAPTURE_OUT)

# The integrator adds CHECK_CAPTURE to the own checks.
CHECK_CAPTURE := check-capture
