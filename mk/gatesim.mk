# Gate-level simulation checks

GATE_NETLIST ?= $(BUILD)/pnr/6_final.v
SCAN_CHAINS ?= $(BUILD)/pnr/scan_chains.txt
GATESIM_DIR := $(BUILD)/gatesim

.PHONY: gate-checks scan-sim reset-sim

gate-checks: reset-sim scan-sim

# The netlist and chain list are not prerequisites, so that a missing file
# fails the check instead of starting the layout flow.
reset-sim:
	python3 scripts/reset_xcheck.py --netlist $(GATE_NETLIST) --out $(GATESIM_DIR)/reset

scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) --out $(GATESIM_DIR)/scan
