# Third stepping as a functional ECO on the second stepping's final database
#
# Outside the build: mk/eco2.mk now lays the third stepping out anew from
# its patched RTL. These are the rules of the gate-level ECO (edit list,
# two routed repair rounds, split, fill and GDS), kept with their scripts
# flow/eco2_edit.tcl, flow/eco2_split.tcl and scripts/eco2_clock_report.tcl.
# They read the patched sources of the commit at which they were used (see
# the README) and the second stepping's final database; include this file
# in the Makefile of that commit to run them.

# Edit the second stepping's final database
# The edit list in flow/eco2_edit.tcl adds the register's cells, stitches
# its flops into the chains and writes the chain list beside the database.
# Route, routed repair, fill and GDS follow the second stepping's scripts.
ECO2_DIR ?= $(BUILD)/pnr_eco2
ECO2_EDIT_DIR ?= $(ECO2_DIR)/edit
ECO2_SDC := constraints/ptu_eco_func.sdc

$(eval $(call content_stamp,eco2_edit,flow/setup.tcl flow/eco2_edit.tcl flow/eco_common.tcl flow/eco_share.tcl $(ECO2_SDC) constraints/ptu_func.sdc))
$(eval $(call content_stamp,eco2_route,flow/setup.tcl flow/eco_rev_route.tcl flow/eco_common.tcl))
$(eval $(call content_stamp,eco2_extract,flow/setup.tcl flow/route_extract.tcl $(ECO2_SDC) constraints/ptu_func.sdc))
$(eval $(call content_stamp,eco2_post,flow/setup.tcl flow/eco_rev_post.tcl flow/eco_common.tcl flow/hold_fix.tcl $(ECO2_SDC) constraints/ptu_func.sdc))
$(eval $(call content_stamp,eco2_final,flow/setup.tcl flow/final.tcl $(ECO2_SDC) constraints/ptu_func.sdc))

.PHONY: eco2
eco2: $(ECO2_DIR)/6_final.gds

$(ECO2_EDIT_DIR)/7_eco_edit.odb: $(ECO_DIR)/6_final.odb $(BUILD)/stamps/eco2_edit.sha
	@mkdir -p $(@D)
	PNR_DIR=$(ECO2_EDIT_DIR) PNR_SDC=$(ECO2_SDC) ECO_BASE_DIR=$(ECO_DIR) \
	  ECO2_CHAINS_IN=$(PNR_DIR)/scan_chains.txt ECO2_CHAINS_OUT=$(ECO2_EDIT_DIR)/scan_chains.txt \
	  $(OPENROAD) -log $(ECO2_EDIT_DIR)/7_eco_edit.log flow/eco2_edit.tcl || { rm -f $@; exit 1; }

$(ECO2_EDIT_DIR)/scan_chains.txt: $(ECO2_EDIT_DIR)/7_eco_edit.odb

$(ECO2_EDIT_DIR)/7_eco.odb: $(ECO2_EDIT_DIR)/7_eco_edit.odb $(BUILD)/stamps/eco2_route.sha
	PNR_DIR=$(ECO2_EDIT_DIR) PNR_SDC=$(ECO2_SDC) \
	  $(OPENROAD) -log $(ECO2_EDIT_DIR)/7_eco.log flow/eco_rev_route.tcl || { rm -f $@; exit 1; }

# Repair what the route left, on its extraction, twice
# The second stepping's routed repair reads the route's extraction, repairs
# slew and hold and routes what it touched. Its new buffers and their nets
# carry no parasitics in that session, and on the third stepping the first
# round left 66 pins over 90 ps at SS, on the two nets of 28 loads whose
# drivers it had buffered (up to 152 ps) and on a few flop outputs. A
# second round on the extraction of the first round's route resizes those
# drivers.
ECO2_ROUND1_DIR := $(ECO2_DIR)/round1
ECO2_ROUND2_DIR := $(ECO2_DIR)/round2
ECO2_SPLIT_DIR := $(ECO2_DIR)/split

define eco2_repair_round
$(1)/7_route.odb: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/7_route.spef: $(1)/7_route.odb $(BUILD)/stamps/eco2_extract.sha
	PNR_DIR=$(1) PNR_SDC=$(ECO2_SDC) \
	  $$(OPENROAD) -log $(1)/7_route_extract.log flow/route_extract.tcl || { rm -f $$@; exit 1; }

$(1)/7_eco_edit.odb: $(1)/7_route.odb $(1)/7_route.spef $(BUILD)/stamps/eco2_post.sha
	PNR_DIR=$(1) PNR_SDC=$(ECO2_SDC) \
	  $$(OPENROAD) -log $(1)/7_eco_edit.log flow/eco_rev_post.tcl || { rm -f $$@; exit 1; }

$(1)/7_eco.odb: $(1)/7_eco_edit.odb $(BUILD)/stamps/eco2_route.sha
	PNR_DIR=$(1) PNR_SDC=$(ECO2_SDC) \
	  $$(OPENROAD) -log $(1)/7_eco.log flow/eco_rev_route.tcl || { rm -f $$@; exit 1; }
endef

$(eval $(call eco2_repair_round,$(ECO2_ROUND1_DIR),$(ECO2_EDIT_DIR)/7_eco.odb))
$(eval $(call eco2_repair_round,$(ECO2_ROUND2_DIR),$(ECO2_ROUND1_DIR)/7_eco.odb))

# Split the nets that the repair could not bring under the limit
# The second round resized the capture select's buffer to BUFx5 and left
# its 28 loads at up to 95 ps. flow/eco2_split.tcl gives such a net a copy
# of its driver, on the second round's extraction, before its route.
$(eval $(call content_stamp,eco2_split,flow/setup.tcl flow/eco2_split.tcl flow/eco_common.tcl $(ECO2_SDC) constraints/ptu_func.sdc))

$(ECO2_SPLIT_DIR)/7_eco_edit.odb: $(ECO2_ROUND2_DIR)/7_eco_edit.odb $(ECO2_ROUND2_DIR)/7_route.spef $(BUILD)/stamps/eco2_split.sha
	@mkdir -p $(@D)
	PNR_DIR=$(ECO2_SPLIT_DIR) PNR_SDC=$(ECO2_SDC) ECO2_SPLIT_FROM=$(ECO2_ROUND2_DIR) \
	  $(OPENROAD) -log $(ECO2_SPLIT_DIR)/7_eco_edit.log flow/eco2_split.tcl || { rm -f $@; exit 1; }

$(ECO2_SPLIT_DIR)/7_eco.odb: $(ECO2_SPLIT_DIR)/7_eco_edit.odb $(BUILD)/stamps/eco2_route.sha
	PNR_DIR=$(ECO2_SPLIT_DIR) PNR_SDC=$(ECO2_SDC) \
	  $(OPENROAD) -log $(ECO2_SPLIT_DIR)/7_eco.log flow/eco_rev_route.tcl || { rm -f $@; exit 1; }

$(ECO2_DIR)/7_eco.odb: $(ECO2_SPLIT_DIR)/7_eco.odb
	cp $< $@

# Fill and write the views
$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/7_eco.odb $(BUILD)/stamps/eco2_final.sha
	PNR_DIR=$(ECO2_DIR) PNR_SDC=$(ECO2_SDC) \
	  $(OPENROAD) -log $(ECO2_DIR)/6_final.log flow/final.tcl || { rm -f $@; exit 1; }

$(ECO2_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --reference-dir $(ECO2_DIR)

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ptu -rd in_def=$(ECO2_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO2_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_DIR)/6_gds.log 2>&1 || { rm -f $@; cat $(ECO2_DIR)/6_gds.log; exit 1; }

# Count the touched instances against the second stepping
.PHONY: eco2-count
eco2-count: $(ECO2_DIR)/6_final.odb
	ECO_COUNT_BASE=$(ECO_DIR)/6_final.odb ECO_COUNT_DB=$(ECO2_DIR)/6_final.odb \
	  $(OPENROAD) -log $(ECO2_DIR)/eco_count.log scripts/eco_count.tcl

# Draw the cells that the third stepping touched
.PHONY: picture-eco2
picture-eco2: runs/ptu_eco2_touched.png
runs/ptu_eco2_touched.png: $(ECO2_DIR)/6_final.odb $(ECO_DIR)/6_final.odb flow/picture_data.tcl flow/picture_map.py flow/eco_common.tcl flow/eco_share.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_BASE_DB=$(ECO_DIR)/6_final.odb PICTURE_KIND=touched PICTURE_DATA=$(PICTURE_DIR)/ptu_eco2_touched.txt \
	  $(OPENROAD) -log $(PICTURE_DIR)/ptu_eco2_touched.log flow/picture_data.tcl
	klayout -zz -r flow/picture_map.py -rd kind=touched -rd data_file=$(PICTURE_DIR)/ptu_eco2_touched.txt \
	  -rd title="ptu_eco2, third stepping, against the second stepping" -rd image_file=$@

# Report the clock leaves that gained sinks
# Every leaf net with a new flop must stay within 90 ps at every pin, and
# the new flops' clock arrival is compared with the flop whose leaf they
# share. One session a corner, as in the own checks.
ECO2_CLOCK_CORNERS := ss ff
.PHONY: eco2-clock-report
eco2-clock-report: $(foreach corner,$(ECO2_CLOCK_CORNERS),$(ECO2_DIR)/reports/clock_leaves_$(corner).txt)
	@cat $^

$(ECO2_DIR)/reports/clock_leaves_%.txt: FORCE
	@mkdir -p $(@D) $(ECO2_DIR)/sessions/clock_$*
	@rm -f $@
	PNR_DIR=$(ECO2_DIR)/sessions/clock_$* PNR_SDC=$(ECO2_SDC) ECO2_REPORT_CORNER=$* \
	  ECO2_REPORT_DB=$(ECO2_DIR)/6_final.odb ECO2_REPORT_SPEF=$(ECO2_DIR)/6_final.spef \
	  $(OPENROAD) -log $(ECO2_DIR)/sessions/clock_$*/report.log scripts/eco2_clock_report.tcl
	grep -E '^(eco2 |FAIL)' $(ECO2_DIR)/sessions/clock_$*/report.log > $@
