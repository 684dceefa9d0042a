include tools/checks.mk

CHECK_PYTHON ?= python3
CHECKS       ?= build/checks
CHECK_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# INPUTS
# Gate-level checks read the stage given by CHECK_STAGE (final for sign-off,
# place or route before that). The four-state run reads synthesis.
CHECK_STAGE         ?= final
CHECK_SLICE_DIR     ?= build/lltlb_slice/$(CHECK_STAGE)
CHECK_TOP_DIR       ?= build/lltlb_top/$(CHECK_STAGE)
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_DIR)/lltlb_slice.v
CHECK_TOP_NETLIST   ?= $(CHECK_TOP_DIR)/lltlb_top.v
# Chains are stitched at placement, and later stages keep the placement's
# scan definition unless they write their own.
CHECK_SLICE_SCAN    ?= $(firstword $(wildcard $(CHECK_SLICE_DIR)/lltlb_slice.scan.json) \
                         build/lltlb_slice/place/lltlb_slice.scan.json)
CHECK_TOP_SCAN      ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/lltlb_top.scan.json) \
                         build/lltlb_top/place/lltlb_top.scan.json)
CHECK_SLICE_DEF     ?= $(CHECK_SLICE_DIR)/lltlb_slice.def
CHECK_TOP_DEF       ?= $(CHECK_TOP_DIR)/lltlb_top.def
CHECK_SRAM_MODEL    ?= tb/models/fakeram_256x128.v

XPROP_RTL           ?= $(sort $(wildcard rtl/*.v))
XPROP_TOP_NETLIST   ?= build/lltlb_top/synth/lltlb_top.v
XPROP_SLICE_NETLIST ?= build/lltlb_slice/synth/lltlb_slice.v

BIST_PLUSARGS       ?=

.PHONY: check-own check-xprop check-xprop-rtl check-xprop-netlist check-scan check-scan-slice \
        check-scan-top check-bist check-bist-slice check-bist-top check-shift-edges \
        check-shift-edges-slice check-shift-edges-top check-clock-timing-slice check-flat-timing \
        check-scan-ports check-targets check-bad-inputs

# FOUR-STATE RUN
check-xprop:
	@failed=0; for level in rtl netlist; do $(CHECK_MAKE) check-xprop-$$level || failed=1; done; \
	test $$failed = 0

check-xprop-rtl: XPROP_OUT = $(CHECKS)/xprop/rtl
check-xprop-rtl:
	@rm -rf $(XPROP_OUT)
	@$(CHECK_PYTHON) scripts/check_xprop.py prepare --level rtl --rtl $(XPROP_RTL) \
	    --sram $(CHECK_SRAM_MODEL) --out $(XPROP_OUT)
	@$(call CHECK_SIMULATE,$(XPROP_OUT),check_xprop_tb,)
	@$(CHECK_PYTHON) scripts/check_xprop.py judge --level rtl --out $(XPROP_OUT)

check-xprop-netlist: XPROP_OUT = $(CHECKS)/xprop/netlist
check-xprop-netlist:
	@rm -rf $(XPROP_OUT)
	@$(CHECK_PYTHON) scripts/check_xprop.py prepare --level netlist --netlist $(XPROP_TOP_NETLIST) \
	    --slice-netlist $(XPROP_SLICE_NETLIST) --sram $(CHECK_SRAM_MODEL) --out $(XPROP_OUT)
	@$(call CHECK_SIMULATE,$(XPROP_OUT),check_xprop_tb,)
	@$(CHECK_PYTHON) scripts/check_xprop.py judge --level netlist --out $(XPROP_OUT)

# CHAIN SHIFT
check-scan:
	@failed=0; for level in slice top; do $(CHECK_MAKE) check-scan-$$level || failed=1; done; \
	test $$failed = 0

check-scan-slice: SCAN_OUT = $(CHECKS)/scan/slice
check-scan-slice:
	@rm -rf $(SCAN_OUT)
	@$(CHECK_PYTHON) scripts/check_scan.py prepare --level slice --netlist $(CHECK_SLICE_NETLIST) \
	    --definition $(CHECK_SLICE_SCAN) --sram $(CHECK_SRAM_MODEL) --out $(SCAN_OUT)
	@$(call CHECK_SIMULATE,$(SCAN_OUT),check_scan_tb,)
	@$(CHECK_PYTHON) scripts/check_scan.py judge --level slice --out $(SCAN_OUT)

check-scan-top: SCAN_OUT = $(CHECKS)/scan/top
check-scan-top:
	@rm -rf $(SCAN_OUT)
	@$(CHECK_PYTHON) scripts/check_scan.py prepare --level top --netlist $(CHECK_TOP_NETLIST) \
	    --definition $(CHECK_TOP_SCAN) --slice-netlist $(CHECK_SLICE_NETLIST) \
	    --slice-definition $(CHECK_SLICE_SCAN) --sram $(CHECK_SRAM_MODEL) --out $(SCAN_OUT)
	@$(call CHECK_SIMULATE,$(SCAN_OUT),check_scan_tb,)
	@$(CHECK_PYTHON) scripts/check_scan.py judge --level top --out $(SCAN_OUT)

# MEMORY BIST
check-bist:
	@failed=0; for level in slice top; do $(CHECK_MAKE) check-bist-$$level || failed=1; done; \
	test $$failed = 0

check-bist-slice: BIST_OUT = $(CHECKS)/bist/slice
check-bist-slice:
	@rm -rf $(BIST_OUT)
	@$(CHECK_PYTHON) scripts/check_bist.py prepare --level slice --netlist $(CHECK_SLICE_NETLIST) \
	    --sram $(CHECK_SRAM_MODEL) --out $(BIST_OUT)
	@$(call CHECK_SIMULATE,$(BIST_OUT),check_bist_slice_tb,$(BIST_PLUSARGS))
	@$(CHECK_PYTHON) scripts/check_bist.py judge --level slice --out $(BIST_OUT)

check-bist-top: BIST_OUT = $(CHECKS)/bist/top
check-bist-top:
	@rm -rf $(BIST_OUT)
	@$(CHECK_PYTHON) scripts/check_bist.py prepare --level top --netlist $(CHECK_TOP_NETLIST) \
	    --slice-netlist $(CHECK_SLICE_NETLIST) --sram $(CHECK_SRAM_MODEL) --out $(BIST_OUT)
	@$(call CHECK_SIMULATE,$(BIST_OUT),check_bist_top_tb,$(BIST_PLUSARGS))
	@$(CHECK_PYTHON) scripts/check_bist.py judge --level top --out $(BIST_OUT)

# SHIFT EDGES AND CLOCK TREES
# Timing from the routed netlists and their parasitics at SS and FF: the
# edge rule in shift and capture, and insertion, skew and slew of every
# clock in shift, capture and function. The top is timed on the slices'
# views. The table of clock trees adds each slice's own insertion delay from
# the slice's run, and counts from each clock's own source; the edges are
# measured by the flow's script from clk_core, through the test controller's
# counter and the phase trunks, with the slices' views. An early run on a
# layout without parasitics needs CHECK_IDEAL_WIRES=1, and CHECK_CLOCKS=ideal
# leaves out the clock trees altogether.
CHECK_STA           ?= sta -no_splash -exit
CHECK_NLDM          ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SLICE_SPEF    ?= $(CHECK_SLICE_DIR)/lltlb_slice.spef
CHECK_TOP_SPEF      ?= $(CHECK_TOP_DIR)/lltlb_top.spef
CHECK_CLOCKS        ?= propagated
CHECK_IDEAL_WIRES   ?=
CHECK_CLOCK_SLEW_PS ?=
CHECK_CORNERS       ?= SS FF
CHECK_CLOCK_MODES   ?= shift capture func
CHECK_EDGE_LIMIT_PS ?= 1000
CHECK_SDC_lltlb_slice_shift   ?= constraints/lltlb_slice/shift.sdc
CHECK_SDC_lltlb_slice_capture ?= constraints/lltlb_slice/capture.sdc
CHECK_SDC_lltlb_slice_func    ?= constraints/lltlb_slice/func.sdc
CHECK_SDC_lltlb_top_shift     ?= constraints/lltlb_top/shift.sdc
CHECK_SDC_lltlb_top_capture   ?= constraints/lltlb_top/capture.sdc
CHECK_SDC_lltlb_top_func      ?= constraints/lltlb_top/func.sdc

check_kit_libs = $(foreach vt,RVT LVT SLVT, \
    $(CHECK_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(CHECK_NLDM)/fakeram_256x128.lib
check_slice_lib = $(firstword $(wildcard $(CHECK_SLICE_DIR)/lltlb_slice_$(1).lib) \
    build/lltlb_slice/views/lltlb_slice_$(1).lib)

# $(1) level, $(2) design, $(3) netlist, $(4) parasitics, $(5) more
# libraries, $(6) mode, $(7) corner
check_clock_timing = mkdir -p $(CHECKS)/shift_edges/$(1) && \
    for file in $(3) $(5) $(if $(CHECK_IDEAL_WIRES),,$(4)) $(CHECK_SDC_$(2)_$(6)); do \
        test -f $$file || { echo "CHECK SHIFT EDGES $(1) FAIL: $$file not found"; exit 1; }; \
    done && \
    env CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_MODE=$(6) CHECK_CORNER=$(7) \
        CHECK_LIBS="$(call check_kit_libs,$(7)) $(5)" CHECK_NETLISTS="$(3)" \
        CHECK_SPEF="$(if $(CHECK_IDEAL_WIRES),,$(4))" CHECK_SDC=$(CHECK_SDC_$(2)_$(6)) \
        CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_REPORT=$(CHECKS)/shift_edges/$(1)/$(6)_$(7).txt \
        CHECK_EDGE_LIMIT=$(CHECK_EDGE_LIMIT_PS) CHECK_EDGE_REPORT=$(CHECKS)/shift_edges/$(1)/$(6)_$(7).edges.txt \
        $(CHECK_STA) scripts/check_shift_edges.tcl > $(CHECKS)/shift_edges/$(1)/$(6)_$(7).log 2>&1 || \
        { tail -5 $(CHECKS)/shift_edges/$(1)/$(6)_$(7).log; \
          echo "CHECK SHIFT EDGES $(1) FAIL: timing run in $(6) at $(7) failed"; exit 1; }

CHECK_SHIFT_WORDS = $(if $(CHECK_IDEAL_WIRES),--ideal-wires) $(if $(filter ideal,$(CHECK_CLOCKS)),--ideal-clocks) \
    $(if $(CHECK_CLOCK_SLEW_PS),--slew-limit $(CHECK_CLOCK_SLEW_PS))
CHECK_CLOCK_RUNS = $(foreach mode,$(CHECK_CLOCK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
check_run_mode   = $(word 1,$(subst _, ,$(1)))
check_run_corner = $(word 2,$(subst _, ,$(1)))

check-shift-edges:
	@$(CHECK_MAKE) -k check-shift-edges-slice check-shift-edges-top

check-clock-timing-slice:
	@rm -rf $(CHECKS)/shift_edges/slice
	@$(foreach run,$(CHECK_CLOCK_RUNS),$(call check_clock_timing,slice,lltlb_slice,$(CHECK_SLICE_NETLIST),$(CHECK_SLICE_SPEF),,$(call check_run_mode,$(run)),$(call check_run_corner,$(run))) && ) true

check-shift-edges-slice: check-clock-timing-slice
	@$(CHECK_PYTHON) scripts/check_shift_edges.py --level slice $(CHECK_SHIFT_WORDS) \
	    --reports $(foreach run,$(CHECK_CLOCK_RUNS),$(CHECKS)/shift_edges/slice/$(run).txt) \
	    --summary $(CHECKS)/shift_edges/slice/summary.txt

check-shift-edges-top: $(if $(filter ideal,$(CHECK_CLOCKS)),,check-clock-timing-slice)
	@rm -rf $(CHECKS)/shift_edges/top
	@$(foreach run,$(CHECK_CLOCK_RUNS),$(call check_clock_timing,top,lltlb_top,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF),$(call check_slice_lib,$(call check_run_corner,$(run))),$(call check_run_mode,$(run)),$(call check_run_corner,$(run))) && ) true
	@$(CHECK_PYTHON) scripts/check_shift_edges.py --level top $(CHECK_SHIFT_WORDS) \
	    --reports $(foreach run,$(CHECK_CLOCK_RUNS),$(CHECKS)/shift_edges/top/$(run).txt) \
	    $(if $(filter ideal,$(CHECK_CLOCKS)),,--slice-reports \
	        $(foreach run,$(CHECK_CLOCK_RUNS),$(CHECKS)/shift_edges/slice/$(run).txt)) \
	    --summary $(CHECKS)/shift_edges/top/summary.txt

# FLAT TIMING
# The top and every copy of the slice from their own netlists and SPEFs, in
# each mode and corner, one session each. A session that fails or runs out
# of time leaves its exit status for the judging script. The sessions run a
# copy of the script, because sta reads a script while it runs it and an
# edit in the checkout would reach sessions already running.
CHECK_FLAT_MODES   ?= func shift capture bist
CHECK_FLAT_JOBS    ?= 2
CHECK_FLAT_TIMEOUT ?= 2400
CHECK_FLAT_PATHS   ?= 20
CHECK_SLICE_COPIES ?= $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
CHECK_FLAT_OUT      = $(CHECKS)/flat_timing
CHECK_FLAT_RUNS     = $(foreach mode,$(CHECK_FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
CHECK_SDC_HELPER   ?= /opt/signoff/sdc.tcl
CHECK_SDC_flat_func  ?= constraints/lltlb_top/func.sdc
CHECK_SDC_flat_shift ?= constraints/lltlb_top/shift.sdc
CHECK_SDC_flat_bist  ?= constraints/lltlb_top/bist.sdc
CHECK_SDC_flat_capture ?= constraints/lltlb_top/capture.sdc

# A copy takes CHECK_SLICE_SPEF unless CHECK_SLICE_SPEF_<copy> names another.
check_copy_spef = $(or $(CHECK_SLICE_SPEF_$(1)),$(CHECK_SLICE_SPEF))
CHECK_FLAT_SPEFS = $(foreach copy,$(CHECK_SLICE_COPIES),$(copy) $(call check_copy_spef,$(copy)))
CHECK_FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_SPEF) \
    $(foreach copy,$(CHECK_SLICE_COPIES),$(call check_copy_spef,$(copy))) \
    $(foreach mode,$(CHECK_FLAT_MODES),$(CHECK_SDC_flat_$(mode)))

check-flat-timing:
	@rm -rf $(CHECK_FLAT_OUT) && mkdir -p $(CHECK_FLAT_OUT)
	@cp scripts/check_flat_timing.tcl $(CHECK_FLAT_OUT)/
	@for file in $(sort $(CHECK_FLAT_INPUTS)); do \
	    test -f $$file || { echo "CHECK FLAT TIMING FAIL: $$file not found"; exit 1; }; \
	done
	@echo $(CHECK_FLAT_RUNS) | tr ' ' '\n' | xargs -P $(CHECK_FLAT_JOBS) -I {} $(CHECK_MAKE) check-flat-run-{} || true
	@$(CHECK_PYTHON) scripts/check_flat_timing.py --out $(CHECK_FLAT_OUT) --modes $(CHECK_FLAT_MODES) \
	    --corners $(CHECK_CORNERS) --copies $(CHECK_SLICE_COPIES) --view-reports $(CHECKS)/shift_edges \
	    --summary $(CHECK_FLAT_OUT)/summary.txt

check-flat-run-%:
	@env CHECK_MODE=$(call check_run_mode,$*) CHECK_CORNER=$(call check_run_corner,$*) \
	    CHECK_LIBS="$(call check_kit_libs,$(call check_run_corner,$*))" \
	    CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	    CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_SLICE_SPEFS="$(CHECK_FLAT_SPEFS)" \
	    CHECK_SDC=$(CHECK_SDC_flat_$(call check_run_mode,$*)) CHECK_SLICE_DERATE=constraints/lltlb_slice/derate.sdc \
	    CHECK_SDC_HELPER=$(CHECK_SDC_HELPER) \
	    CHECK_PATHS=$(CHECK_FLAT_PATHS) CHECK_REPORT=$(CHECK_FLAT_OUT)/$*.txt \
	    /usr/bin/time -f 'peak_kb %M elapsed_s %e' -o $(CHECK_FLAT_OUT)/$*.time \
	    timeout $(CHECK_FLAT_TIMEOUT) $(CHECK_STA) $(CHECK_FLAT_OUT)/check_flat_timing.tcl > $(CHECK_FLAT_OUT)/$*.log 2>&1 \
	    && echo 0 > $(CHECK_FLAT_OUT)/$*.rc || echo $$? > $(CHECK_FLAT_OUT)/$*.rc

# SCAN AND ASYNCHRONOUS PORTS
# The proof behind the scan port exceptions of function and BIST mode: scan
# inputs reach only scan inputs of cells and slices, and scan outputs carry
# only the ends of chains. At the top, the proof behind the hold false path
# from the asynchronous inputs: they reach only synchronizers.
CHECK_ASYNC_PORTS_top := rst_core_n rst_fabric_n bist_start
check-scan-ports:
	@mkdir -p $(CHECKS)/scan_ports
	@for level in slice top; do \
	    if [ $$level = slice ]; then netlist=$(CHECK_SLICE_NETLIST); design=lltlb_slice; libs="$(call check_kit_libs,SS)"; async=""; \
	    else netlist=$(CHECK_TOP_NETLIST); design=lltlb_top; libs="$(call check_kit_libs,SS) $(call check_slice_lib,SS)"; \
	        async="$(CHECK_ASYNC_PORTS_top)"; fi; \
	    for file in $$netlist $$libs; do \
	        test -f $$file || { echo "CHECK SCAN PORTS $$level FAIL: $$file not found"; exit 1; }; \
	    done; \
	    env CHECK_LIBS="$$libs" CHECK_NETLISTS=$$netlist CHECK_DESIGN=$$design CHECK_ASYNC_PORTS="$$async" \
	        CHECK_REPORT=$(CHECKS)/scan_ports/$$level.txt \
	        $(CHECK_STA) scripts/check_scan_ports.tcl > $(CHECKS)/scan_ports/$$level.log 2>&1 || \
	        { grep 'CHECK SCAN PORTS' $(CHECKS)/scan_ports/$$level.log | tail -5; \
	          echo "CHECK SCAN PORTS $$level FAIL"; exit 1; }; \
	    tail -1 $(CHECKS)/scan_ports/$$level.log; \
	done

# TARGETS OF THE LAYOUT
CHECK_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

check-targets:
	@mkdir -p $(CHECKS)/targets
	@$(CHECK_PYTHON) scripts/check_targets.py --stage $(CHECK_STAGE) --slice-def $(CHECK_SLICE_DEF) \
	    --top-def $(CHECK_TOP_DEF) --lefs $(CHECK_LEFS) --summary $(CHECKS)/targets/summary.txt

# ALL OWN CHECKS
# Every check runs, and the first failure does not stop the others.
CHECK_OWN := check-xprop check-scan check-scan-ports check-bist check-shift-edges check-flat-timing \
             check-targets

check-own:
	@failed=""; for check in $(CHECK_OWN); do \
	    $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK OWN FAIL:$$failed"; exit 1; fi; \
	echo "CHECK OWN PASS"

# BAD INPUTS
# Each check is run once on an input with a planted fault and must fail on
# it. The BIST fault is a stuck bit in way 2 of slice 5 (BIST_RESULT bit
# 22), and runs with the fault in that way and in the first and last ways
# must pass once told to expect exactly their bit. The shift edge fault is
# timed with ideal clocks, so that the fault alone decides the outcome. Flat
# timing runs in function at SS only, once with clk_core cut to 700 ps and
# once with slice 5 read from a SPEF that keeps only its first net.
CHECK_BAD := $(CHECKS)/bad
CHECK_EXPECT_FAIL := scripts/check_expect_fail.sh

check-bad-inputs:
	@rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)/rtl
	@cp $(XPROP_RTL) $(CHECK_BAD)/rtl/
	@patch -s -d $(CHECK_BAD) -p1 < tests/cases/xprop_lost_reset.patch
	@$(CHECK_EXPECT_FAIL) 'four-state run, RTL without the reset of done_level' $(CHECK_BAD)/xprop.log 'XPROP .*bist_done is x' \
	    $(CHECK_MAKE) check-xprop-rtl CHECKS=$(CHECK_BAD) XPROP_RTL="$(addprefix $(CHECK_BAD)/rtl/,$(notdir $(XPROP_RTL)))"
	@for fault in swap cut; do \
	    $(CHECK_PYTHON) tests/cases/scan_bad_netlist.py $$fault $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_SCAN) \
	        $(CHECK_BAD)/scan_$$fault.v || exit 1; \
	    $(CHECK_EXPECT_FAIL) "chain shift, slice netlist with chain 3 $$fault" $(CHECK_BAD)/scan_$$fault.log 'SCAN .*chain 3 (cell|scan_out)' \
	        $(CHECK_MAKE) check-scan-slice CHECKS=$(CHECK_BAD)/$$fault CHECK_SLICE_NETLIST=$(CHECK_BAD)/scan_$$fault.v \
	        || exit 1; \
	done
	@$(CHECK_PYTHON) tests/cases/scan_bad_netlist.py swap $(CHECK_TOP_NETLIST) $(CHECK_TOP_SCAN) \
	    $(CHECK_BAD)/scan_groups.v --chain 112 --first 200 --second-chain 117 --second 200
	@$(CHECK_EXPECT_FAIL) 'chain shift, top netlist with a cell swapped between groups 0 and 1' \
	    $(CHECK_BAD)/scan_groups.log 'leaves group 0 for group 1' \
	    $(CHECK_MAKE) check-scan-top CHECKS=$(CHECK_BAD)/groups CHECK_TOP_NETLIST=$(CHECK_BAD)/scan_groups.v
	@$(CHECK_EXPECT_FAIL) 'BIST, stuck bit in slice 5 way 2' $(CHECK_BAD)/bist.log 'BIST_RESULT 00400000, expected 00000000' \
	    $(CHECK_MAKE) check-bist-top CHECKS=$(CHECK_BAD) CHECK_SRAM_MODEL=tests/cases/fakeram_256x128_stuck.v \
	    BIST_PLUSARGS="+stuck_slice=u_slice5 +stuck_way=g_way[2]"
	@for fault in 5:2:00400000 0:0:00000001 7:3:80000000; do \
	    set -- $$(echo $$fault | tr : ' '); \
	    $(CHECK_MAKE) check-bist-top CHECKS=$(CHECK_BAD)/bist_$$1_$$2 \
	        CHECK_SRAM_MODEL=tests/cases/fakeram_256x128_stuck.v \
	        BIST_PLUSARGS="+stuck_slice=u_slice$$1 +stuck_way=g_way[$$2] +expect_result=$$3" || exit 1; \
	done
	@$(CHECK_PYTHON) tests/cases/targets_wide_channel.py $(CHECK_TOP_DEF) $(CHECK_BAD)/wide_channel.def u_slice1 5
	@$(CHECK_EXPECT_FAIL) 'layout targets, slice 1 moved 5 um east' $(CHECK_BAD)/targets.log \
	    'channel u_slice0 to u_slice1, east is [0-9.]+ um' \
	    $(CHECK_MAKE) check-targets CHECKS=$(CHECK_BAD) CHECK_TOP_DEF=$(CHECK_BAD)/wide_channel.def
	@$(CHECK_MAKE) check-shift-edges-top CHECKS=$(CHECK_BAD)/ideal CHECK_CLOCKS=ideal CHECK_IDEAL_WIRES=1 \
	    CHECK_CORNERS=SS CHECK_CLOCK_MODES=shift
	@$(CHECK_EXPECT_FAIL) 'shift edges, phase 1 built 625 ps after phase 0' $(CHECK_BAD)/shift_edges.log \
	    'shift SS: shift group 0 to group 1 only [0-9]+ ps apart' \
	    $(CHECK_MAKE) check-shift-edges-top CHECKS=$(CHECK_BAD) CHECK_CLOCKS=ideal CHECK_IDEAL_WIRES=1 \
	    CHECK_CORNERS=SS CHECK_CLOCK_MODES=shift CHECK_SDC_lltlb_top_shift=tests/cases/shift_phase_early.sdc
	@$(CHECK_EXPECT_FAIL) 'flat timing, clk_core cut to 700 ps' $(CHECK_BAD)/flat_timing.log \
	    'func SS: setup slack -[0-9.]+ ps' \
	    $(CHECK_MAKE) check-flat-timing CHECKS=$(CHECK_BAD) CHECK_FLAT_MODES=func CHECK_CORNERS=SS \
	    CHECK_SDC_flat_func=tests/cases/flat_core_700ps.sdc
	@awk '/^\*D_NET/ {nets++} nets < 2' $(CHECK_SLICE_SPEF) > $(CHECK_BAD)/slice_one_net.spef
	@$(CHECK_EXPECT_FAIL) 'flat timing, slice 5 with the parasitics of one net' $(CHECK_BAD)/flat_parasitics.log \
	    'func SS: [0-9]+ loaded nets without parasitics in u_slice5' \
	    $(CHECK_MAKE) check-flat-timing CHECKS=$(CHECK_BAD)/parasitics CHECK_FLAT_MODES=func CHECK_CORNERS=SS \
	    CHECK_SLICE_SPEF_u_slice5=$(CHECK_BAD)/slice_one_net.spef
	@$(CHECK_EXPECT_FAIL) 'scan port proof, a scan input through logic and a scan output from logic' \
	    $(CHECK_BAD)/scan_ports.log 'scan_in\[1\] reaches gate/A' \
	    env CHECK_LIBS="$(call check_kit_libs,SS)" CHECK_NETLISTS=tests/cases/scan_ports_functional.v \
	    CHECK_DESIGN=scan_ports_functional CHECK_REPORT=$(CHECK_BAD)/scan_ports.txt \
	    $(CHECK_STA) scripts/check_scan_ports.tcl
	@$(CHECK_EXPECT_FAIL) 'asynchronous input proof, a reset into a register outside its synchronizer' \
	    $(CHECK_BAD)/async_ports.log 'rst_core_n reaches data_q/RESETN' \
	    env CHECK_LIBS="$(call check_kit_libs,SS)" CHECK_NETLISTS=tests/cases/async_port_functional.v \
	    CHECK_DESIGN=async_port_functional CHECK_ASYNC_PORTS=rst_core_n CHECK_REPORT=$(CHECK_BAD)/async_ports.txt \
	    $(CHECK_STA) scripts/check_scan_ports.tcl
