# Full sign-off of both revisions

SIGNOFF_OUT ?= $(BUILD)/signoff/ptu
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/ptu_eco
# --record renews runs/signoff.csv from this run (CI cannot record)
SIGNOFF_FLAGS ?=
# Two sign-off runs share the machine
SIGNOFF_CORES ?= 7
BASE_STEPS := signoff-run scan-sim reset-sim own-checks check-chains
ECO_STEPS := signoff-run-eco scan-sim-eco reset-sim-eco own-checks-eco eco-count eco-sdc-check
SIGNOFF_STEPS := $(BASE_STEPS) $(ECO_STEPS)
STEP_DIR ?= $(BUILD)/signoff_steps

.PHONY: signoff signoff-base signoff-eco signoff-run signoff-run-eco scan-sim-eco reset-sim-eco own-checks-eco

# Run every step side by side, then fail if any did
# Each step runs even when another fails, so that one run lists every miss.
# Its log and exit status go to $(STEP_DIR).
signoff: gds $(ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_STEPS)" STEP_DIR=$(STEP_DIR)

# Sign off one revision, with its steps' logs in a folder of its own
signoff-base: gds
	@$(MAKE) --no-print-directory run-steps STEPS="$(BASE_STEPS)" STEP_DIR=$(STEP_DIR)_base

signoff-eco: $(ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory run-steps STEPS="$(ECO_STEPS)" STEP_DIR=$(STEP_DIR)_eco

.PHONY: run-steps
run-steps:
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -j$(words $(STEPS)) $(addprefix step-,$(STEPS))
	@cat $(addprefix $(STEP_DIR)/,$(addsuffix .status,$(STEPS)))
	@! grep -qv ' 0$$' $(addprefix $(STEP_DIR)/,$(addsuffix .status,$(STEPS)))

step-%:
	@echo "signoff step $* started"
	@$(MAKE) --no-print-directory $* > $(STEP_DIR)/$*.log 2>&1; echo "$* $$?" > $(STEP_DIR)/$*.status
	@cat $(STEP_DIR)/$*.status

signoff-run:
	signoff run signoff/ptu.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-run-eco:
	signoff run signoff/ptu_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Run the base revision's own checks on the ECO revision
scan-sim-eco:
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO_DIR)/6_final.v GATESIM_DIR=$(BUILD)/gatesim_eco

reset-sim-eco:
	@$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(ECO_DIR)/6_final.v GATESIM_DIR=$(BUILD)/gatesim_eco

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks CHECK_DB=$(ECO_DIR)/6_final.odb CHECK_DIR=$(BUILD)/checks_eco \
	  OWN_CHECK_REVISION=ptu_eco
