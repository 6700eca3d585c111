# Formal proofs

FORMAL_PROOFS := increment epoch_table ack_queue ack_bank
FORMAL_DIR := $(abspath $(BUILD))/formal

.PHONY: formal

formal: $(foreach proof,$(FORMAL_PROOFS),formal-$(proof))
	@echo "formal: every proof passed"

# run one proof
# sby returns non-zero on FAIL, UNKNOWN and ERROR, so only a PASS lets make go on.
formal-%: FORCE
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: proving $*"
	cd formal && nice -n 10 sby -f -d $(FORMAL_DIR)/$* $*.sby
	@test -f $(FORMAL_DIR)/$*/PASS
	@echo "formal: $* passed"
