# FLAT STATIC IR DROP
# The top with every slice copy's cells and grid, each cell at its own
# level's power from the sign-off power runs, fed at the bumps, judged
# against the specification's 3% at 1.25 times the workload's power in
# function and shift mode. It needs scipy for Python 3.
CHECK_IR_MODES     ?= func shift
CHECK_IR_SIGNOFF   ?= build/signoff
CHECK_IR_OUT       ?= $(CHECKS)/ir_flat
CHECK_IR_GRID_DEF  ?=
CHECK_IR_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
CHECK_IR_SET_RC    ?= $(CHECK_IR_PLATFORM)/setRC.tcl
CHECK_IR_LIBERTY   ?= $(CHECK_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CHECK_IR_CONFIG    ?= signoff/lltlb_top.toml
CHECK_IR_TOP_POWER_func     ?= $(CHECK_IR_SIGNOFF)/lltlb_top-func/power/instances.tsv
CHECK_IR_TOP_POWER_shift    ?= $(CHECK_IR_SIGNOFF)/lltlb_top-shift/power/instances.tsv
CHECK_IR_SLICE_POWER_func   ?= $(CHECK_IR_SIGNOFF)/lltlb_slice/power/instances.tsv
CHECK_IR_SLICE_POWER_shift  ?= $(CHECK_IR_SIGNOFF)/lltlb_slice-shift/power/instances.tsv
CHECK_IR_SLICE_CONFIG_func  ?= signoff/lltlb_slice.power.toml
CHECK_IR_SLICE_CONFIG_shift ?= signoff/lltlb_slice.power-shift.toml

# $(1) mode, $(2) out folder
check_ir_flat = $(CHECK_PYTHON) scripts/check_ir_flat.py --mode $(1) --out $(2) \
    --top-def $(CHECK_TOP_DEF) --slice-def $(CHECK_SLICE_DEF) $(if $(CHECK_IR_GRID_DEF),--grid-def $(CHECK_IR_GRID_DEF)) \
    --lefs $(CHECK_LEFS) --set-rc $(CHECK_IR_SET_RC) --supply-liberty $(CHECK_IR_LIBERTY) \
    --configuration $(CHECK_IR_CONFIG) --top-power $(CHECK_IR_TOP_POWER_$(1)) \
    --slice-power $(CHECK_IR_SLICE_POWER_$(1)) --slice-power-config $(CHECK_IR_SLICE_CONFIG_$(1))

.PHONY: check-ir-flat check-bad-ir-flat

check-ir-flat:
	@rm -rf $(CHECK_IR_OUT) && mkdir -p $(CHECK_IR_OUT)
	@failed=""; for mode in $(CHECK_IR_MODES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ir-flat-$$mode || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK IR FLAT FAIL:$$failed"; exit 1; fi; \
	echo "CHECK IR FLAT PASS: $(CHECK_IR_MODES)"

check-ir-flat-%:
	@mkdir -p $(CHECK_IR_OUT)/$*
	@status=0; $(call check_ir_flat,$*,$(CHECK_IR_OUT)/$*) > $(CHECK_IR_OUT)/$*.log 2>&1 || status=$$?; \
	grep -E '^(CHECK|func|shift|    )' $(CHECK_IR_OUT)/$*.log || true; exit $$status

# BAD INPUT
# The grid without its wide M8 straps, those across the slices, in function
# mode. It reads the top's power from the last sign-off run.
check-bad-inputs: check-bad-ir-flat

check-bad-ir-flat:
	@mkdir -p $(CHECK_BAD)
	@$(CHECK_PYTHON) tests/cases/ir_grid_without_m8.py $(CHECK_TOP_DEF) $(CHECK_BAD)/ir_grid_without_m8.def 0.8
	@$(CHECK_EXPECT_FAIL) 'flat IR drop, the grid without its M8 across the slices' $(CHECK_BAD)/ir_flat.log \
	    'CHECK IR FLAT func FAIL: VDD [0-9.]+%' \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ir-flat-func \
	    CHECK_IR_OUT=$(CHECK_BAD)/ir_flat CHECK_IR_GRID_DEF=$(CHECK_BAD)/ir_grid_without_m8.def
