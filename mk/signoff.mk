# Full sign-off of the three revisions

SIGNOFF_OUT ?= $(BUILD)/signoff/ptu
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/ptu_eco
ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/ptu_eco2
# --record renews runs/signoff.csv from this run (CI cannot record)
SIGNOFF_FLAGS ?=
# Two sign-off runs share the machine
SIGNOFF_CORES ?= 7
BASE_STEPS := signoff-run scan-sim reset-sim own-checks check-chains
ECO_STEPS := signoff-run-eco scan-sim-eco reset-sim-eco own-checks-eco eco-count eco-sdc-check
ECO2_STEPS := signoff-run-eco2 scan-sim-eco2 reset-sim-eco2 own-checks-eco2 check-chains-eco2 eco-sdc-check
STEP_DIR ?= $(BUILD)/signoff_steps

.PHONY: signoff signoff-base signoff-eco signoff-eco2 signoff-run signoff-run-eco signoff-run-eco2 \
  scan-sim-eco reset-sim-eco own-checks-eco scan-sim-eco2 reset-sim-eco2 own-checks-eco2 check-chains-eco2

# Run the steps side by side, then fail if any did
# Each step runs even when another fails, so that one run lists every miss.
# Its log and exit status go to $(STEP_DIR). Two sign-off runs of this design
# side by side brought the machine to 44.8 GB of its 48 (Release 002), so
# the first two steppings run together and the third after them.
signoff: gds $(ECO_DIR)/6_final.gds eco2
	@status=0; \
	$(MAKE) --no-print-directory run-steps STEPS="$(BASE_STEPS) $(ECO_STEPS)" STEP_DIR=$(STEP_DIR) || status=1; \
	$(MAKE) --no-print-directory run-steps STEPS="$(ECO2_STEPS)" STEP_DIR=$(STEP_DIR)_eco2 || status=1; \
	exit $$status

# Sign off one revision, with its steps' logs in a folder of its own
signoff-base: gds
	@$(MAKE) --no-print-directory run-steps STEPS="$(BASE_STEPS)" STEP_DIR=$(STEP_DIR)_base

signoff-eco: $(ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory run-steps STEPS="$(ECO_STEPS)" STEP_DIR=$(STEP_DIR)_eco

signoff-eco2: eco2
	@$(MAKE) --no-print-directory run-steps STEPS="$(ECO2_STEPS)" STEP_DIR=$(STEP_DIR)_eco2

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

signoff-run-eco2:
	signoff run signoff/ptu_eco2.toml -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Run the base revision's own checks on the ECO revision
scan-sim-eco:
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO_DIR)/6_final.v GATESIM_DIR=$(BUILD)/gatesim_eco

reset-sim-eco:
	@$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(ECO_DIR)/6_final.v GATESIM_DIR=$(BUILD)/gatesim_eco

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks CHECK_DB=$(ECO_DIR)/6_final.odb CHECK_DIR=$(BUILD)/checks_eco \
	  OWN_CHECK_REVISION=ptu_eco

# Run the own checks on the third stepping
scan-sim-eco2:
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO2_DIR)/6_final.v SCAN_CHAINS=$(ECO2_DIR)/scan_chains.txt \
	  GATESIM_DIR=$(BUILD)/gatesim_eco2

reset-sim-eco2:
	@$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(ECO2_DIR)/6_final.v GATESIM_DIR=$(BUILD)/gatesim_eco2

own-checks-eco2:
	@$(MAKE) --no-print-directory own-checks CHECK_DB=$(ECO2_DIR)/6_final.odb CHECK_DIR=$(BUILD)/checks_eco2 \
	  OWN_CHECK_REVISION=ptu_eco2

check-chains-eco2:
	CHECK_DB=$(ECO2_DIR)/6_final.odb $(OPENROAD) -log $(ECO2_DIR)/check_chains.log scripts/check_chains.tcl
