# PROTOCOL MODELS

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := lltlb_messages lltlb_slice_pipeline
MODEL_THREADS := 4
MODEL_RUNS := $(MODEL_NAMES:%=model-run-%)

.PHONY: model $(MODEL_RUNS)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_RUNS)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found on PATH (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# One checker at a time, so a run never takes more than MODEL_THREADS cores.
model-run-lltlb_slice_pipeline: | model-run-lltlb_messages

# The checker exits non-zero on an error, a failed liveness property or a
# cover that was never hit. The log keeps the trace.
$(MODEL_RUNS): model-run-%: $(MODEL_BUILD)/%.bin
	@echo "checking $*"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -A3 "error trace for the error" $(MODEL_BUILD)/$*.log; echo "$* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$* gave no verdict, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
