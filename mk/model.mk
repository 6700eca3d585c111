# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODELS := ptu_messages ptu_bank_pipeline

.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).c $(MODEL_DIR)/$(m).bin)

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

# Generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# Run each model, failing on an error, a missing summary or five minutes
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin FORCE
	@echo "model $*: running"
	@rm -f $@
	@status=0; timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over five minutes"; exit 1; fi; \
	grep -q "No error found" $(MODEL_DIR)/$*.log \
	  || { grep -A3 "error trace for" $(MODEL_DIR)/$*.log; echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "model $*: FAIL, exit $$status"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model $*: /'
	@touch $@
