# SIMULATOR
# The project's own four-state, scan and BIST runs. Each run reads the lists
# that its check script prepared in the run's folder: sources.txt, and
# libraries.txt for files whose modules are only taken where referenced.
CHECK_SIM         := poppy sim
CHECK_SIM_VERSION := $(shell poppy --version 2>/dev/null)
CHECK_SIM_THREADS ?= 1
CHECK_SIM_TIMEOUT ?= 3600

# Netlists run untimed: specify blocks and timing checks are off.
CHECK_SIM_WORDS := +incdir+scripts --timescale 1ns/1ps -nospecify --threads $(CHECK_SIM_THREADS)

# $(1) run folder, $(2) bench top, $(3) plusargs. The exit status goes to
# sim.rc, so that the judging script sees a crash or a time-out.
CHECK_SIMULATE = timeout $(CHECK_SIM_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_WORDS) \
    $$(cat $(1)/sources.txt) $$(sed 's/^/-v /' $(1)/libraries.txt) --top $(2) $(3) \
    > $(1)/sim.log 2>&1 && echo 0 > $(1)/sim.rc || echo $$? > $(1)/sim.rc

