# Synthesis

SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL := rtl/ptu_pkg.sv $(filter-out rtl/ptu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SCRIPTS := flow/synth.tcl flow/ptu_clock_gate_map.v

# Leave EPOCHS empty to take the default from rtl/ptu.sv.
EPOCHS ?=

.PHONY: synth
synth: $(SYNTH_DIR)/ptu.v

# record EPOCHS so that a change reruns synthesis
$(SYNTH_DIR)/epochs.txt: FORCE
	@mkdir -p $(@D)
	@echo "EPOCHS=$(EPOCHS)" | cmp -s - $@ || echo "EPOCHS=$(EPOCHS)" > $@

$(eval $(call content_stamp,synth,$(SYNTH_RTL) $(SYNTH_SCRIPTS) $(SYNTH_DIR)/epochs.txt))
$(BUILD)/stamps/synth.sha: $(SYNTH_DIR)/epochs.txt

# ABC hangs on some hosts when TMPDIR is a long path, so it is set to /tmp.
$(SYNTH_DIR)/ptu.v: $(BUILD)/stamps/synth.sha
	@echo "synth: yosys, log in $(SYNTH_DIR)/synth.log"
	@TMPDIR=/tmp SYNTH_DIR=$(SYNTH_DIR) EPOCHS=$(EPOCHS) RTL_FILES="$(SYNTH_RTL)" \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl || { rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/reports/cells.txt
