# Full sign-off

SIGNOFF_OUT ?= $(BUILD)/signoff/ptu
# --record renews runs/signoff.csv from this run (CI cannot record)
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-run scan-sim reset-sim own-checks check-chains
STEP_DIR := $(BUILD)/signoff_steps

.PHONY: signoff signoff-run

# Run every step side by side, then fail if any did
# Each step runs even when another fails, so that one run lists every miss.
# Its log and exit status go to $(STEP_DIR).
signoff: gds
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -j$(words $(SIGNOFF_STEPS)) $(addprefix step-,$(SIGNOFF_STEPS))
	@cat $(addprefix $(STEP_DIR)/,$(addsuffix .status,$(SIGNOFF_STEPS)))
	@! grep -qv ' 0$$' $(addprefix $(STEP_DIR)/,$(addsuffix .status,$(SIGNOFF_STEPS)))

step-%:
	@echo "signoff step $* started"
	@$(MAKE) --no-print-directory $* > $(STEP_DIR)/$*.log 2>&1; echo "$* $$?" > $(STEP_DIR)/$*.status
	@cat $(STEP_DIR)/$*.status

signoff-run:
	signoff run signoff/ptu.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
