# Full sign-off

SIGNOFF_OUT ?= $(BUILD)/signoff/ptu

.PHONY: signoff signoff-run

# Run every check, then fail if any did
# Each step runs even when an earlier one fails, so that one run lists every
# miss. The step results go to $(BUILD)/signoff_steps.txt.
signoff: gds
	@rm -f $(BUILD)/signoff_steps.txt
	@$(MAKE) --no-print-directory signoff-run; echo "signoff $$?" >> $(BUILD)/signoff_steps.txt
	@$(MAKE) --no-print-directory scan-sim; echo "scan-sim $$?" >> $(BUILD)/signoff_steps.txt
	@$(MAKE) --no-print-directory reset-sim; echo "reset-sim $$?" >> $(BUILD)/signoff_steps.txt
	@$(MAKE) --no-print-directory own-checks; echo "own-checks $$?" >> $(BUILD)/signoff_steps.txt
	@$(MAKE) --no-print-directory check-chains; echo "check-chains $$?" >> $(BUILD)/signoff_steps.txt
	@cat $(BUILD)/signoff_steps.txt
	@! grep -qv ' 0$$' $(BUILD)/signoff_steps.txt

signoff-run:
	signoff run signoff/ptu.toml --out $(SIGNOFF_OUT)
