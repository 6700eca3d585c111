# Third stepping: the patched RTL, laid out anew

ECO2_SRC := $(BUILD)/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_SOURCES := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc'))

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied

# Apply the patches to a copy of the released sources
# rtl/, tb/, model/ and tests/ stay as released. The copy is made afresh
# whenever a source or a patch changes, and a patch that does not apply
# exactly stops the build.
$(eval $(call content_stamp,eco2_src,$(ECO2_SOURCES) $(ECO2_PATCHES)))

$(ECO2_SRC)/applied: $(BUILD)/stamps/eco2_src.sha
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.rej' | grep -q . && { echo "FAIL: rejected hunks in $(ECO2_SRC)"; exit 1; } || true
	@touch $@

# Synthesize the patched RTL
# The third stepping's layout starts from this netlist, and sign-off's
# equivalence check compares the final netlist with it.
SYNTH_ECO2_DIR := $(BUILD)/synth_eco2
SYNTH_ECO2_RTL = $(ECO2_SRC)/rtl/ptu_pkg.sv $(filter-out %/ptu_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))

.PHONY: synth-eco2
synth-eco2: $(SYNTH_ECO2_DIR)/ptu.v

$(eval $(call content_stamp,synth_eco2,$(ECO2_SOURCES) $(ECO2_PATCHES) flow/synth.tcl flow/ptu_clock_gate_map.v))

$(SYNTH_ECO2_DIR)/ptu.v: $(ECO2_SRC)/applied $(BUILD)/stamps/synth_eco2.sha
	@mkdir -p $(@D)
	@echo "synth-eco2: yosys, log in $(SYNTH_ECO2_DIR)/synth.log"
	@TMPDIR=/tmp SYNTH_DIR=$(SYNTH_ECO2_DIR) EPOCHS=$(EPOCHS) RTL_FILES="$(SYNTH_ECO2_RTL)" \
	  yosys -q -l $(SYNTH_ECO2_DIR)/synth.log -c flow/synth.tcl || { rm -f $@; exit 1; }
	@cat $(SYNTH_ECO2_DIR)/reports/cells.txt

# Lay the third stepping out
# The first stepping's flow, stage by stage, on the patched RTL's netlist
# with the second stepping's SDC (10 ps of hold uncertainty, 90 ps
# transition limit), in a build folder of its own so that its content
# stamps are its own. The databases go to build/pnr_eco2. Two stages of its
# own rewrite a database of the flow in place: one fixes the APB reset
# synchronizer ahead of global placement (flow/eco2_reset_place.tcl), the
# other delays the client ports' hold paths after the tree
# (flow/eco2_port_hold.tcl). The routed ECO's edits are routed by the
# second stepping's route script (below).
ECO2_DIR ?= $(BUILD)/pnr_eco2
ECO2_SDC := constraints/ptu_eco_func.sdc
ECO2_FLOW_BUILD := $(BUILD)/eco2/flow
ECO2_FLOW = $(MAKE) --no-print-directory BUILD=$(ECO2_FLOW_BUILD) PNR_DIR=$(ECO2_DIR) \
  PNR_NETLIST=$(SYNTH_ECO2_DIR)/ptu.v PNR_SDC=$(ECO2_SDC)

.PHONY: eco2 eco2-stage
eco2: ECO2_STAGE = $(ECO2_DIR)/6_final.gds
eco2: eco2-stage

# make eco2-stage ECO2_STAGE=<database> stops at a stage after the tree.
eco2-stage: $(SYNTH_ECO2_DIR)/ptu.v
	$(ECO2_FLOW) $(ECO2_DIR)/2_scan.odb
	$(MAKE) --no-print-directory $(ECO2_DIR)/2_reset_place.done
	$(ECO2_FLOW) $(ECO2_DIR)/5_cts.odb
	$(MAKE) --no-print-directory $(ECO2_DIR)/5_port_hold.done
	$(ECO2_FLOW) $(ECO2_DIR)/7_eco_edit.odb
	$(MAKE) --no-print-directory $(ECO2_DIR)/7_eco.odb
	$(ECO2_FLOW) $(ECO2_STAGE)

# Fix the reset synchronizers
# The stage rewrites 2_scan.odb, so global placement runs again after it.
$(eval $(call content_stamp,eco2_reset_place,flow/eco2_reset_place.tcl))

$(ECO2_DIR)/2_reset_place.done: $(ECO2_DIR)/2_scan.odb $(BUILD)/stamps/eco2_reset_place.sha
	PNR_DIR=$(ECO2_DIR) $(OPENROAD) -log $(ECO2_DIR)/2_reset_place.log flow/eco2_reset_place.tcl || { rm -f $@; exit 1; }
	touch $@

# Delay the client ports' hold paths
# The stage rewrites 5_cts.odb, so global routing runs again after it.
$(eval $(call content_stamp,eco2_port_hold,flow/setup.tcl flow/eco2_port_hold.tcl $(ECO2_SDC) constraints/ptu_func.sdc))

$(ECO2_DIR)/5_port_hold.done: $(ECO2_DIR)/5_cts.odb $(BUILD)/stamps/eco2_port_hold.sha
	PNR_DIR=$(ECO2_DIR) $(OPENROAD) -log $(ECO2_DIR)/5_port_hold.log flow/eco2_port_hold.tcl || { rm -f $@; exit 1; }
	touch $@

# Route the routed ECO's edits with the second stepping's script
# The first stepping's ECO route (flow/eco_route.tcl) reads the tree's
# non-default rule back on the routed clock nets, and on this layout its
# passes stayed at 988 markers (988, 989, 988) for one added hold cell.
# flow/eco_rev_route.tcl takes the rule off the nets that keep their wires,
# as the second stepping does.
$(eval $(call content_stamp,eco2_route,flow/setup.tcl flow/eco_rev_route.tcl flow/eco_common.tcl))

$(ECO2_DIR)/7_eco.odb: $(ECO2_DIR)/7_eco_edit.odb $(BUILD)/stamps/eco2_route.sha
	PNR_DIR=$(ECO2_DIR) PNR_SDC=$(ECO2_SDC) \
	  $(OPENROAD) -log $(ECO2_DIR)/7_eco.log flow/eco_rev_route.tcl || { rm -f $@; exit 1; }

# Draw the third stepping's routed layout
.PHONY: picture-eco2
picture-eco2: runs/ptu_eco2_routed.png
runs/ptu_eco2_routed.png: $(ECO2_DIR)/6_final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd layout_file=$(ECO2_DIR)/6_final.def -rd image_file=$@
