# Hand-off views of the three revisions

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_ONLY ?= 0

# The timing sessions gain little from threads, so two each let them run
# side by side.
VIEWS_THREADS ?= 2

.PHONY: views views-ptu views-ptu_eco views-ptu_eco2

views: views-ptu views-ptu_eco views-ptu_eco2

$(eval $(call content_stamp,views_ptu_layout,$(addprefix $(PNR_DIR)/6_final.,odb spef gds v)))
$(eval $(call content_stamp,views_ptu_eco_layout,$(addprefix $(ECO_DIR)/6_final.,odb spef gds v)))
$(eval $(call content_stamp,views_ptu_eco2_layout,$(addprefix $(ECO2_DIR)/6_final.,odb spef gds v)))
$(eval $(call content_stamp,views_timing,flow/setup.tcl flow/views.tcl))
$(eval $(call content_stamp,views_sdc,flow/views_sdc.tcl $(wildcard constraints/*.sdc)))
$(eval $(call content_stamp,views_abstract,flow/views_abstract.tcl))
$(eval $(call content_stamp,views_check,flow/views_check.tcl))

# Build the final databases ahead of their stamps
# The views follow a revision's final files by content alone, and the files
# are order-only prerequisites of the stamp, so make builds them first.
# VIEWS_ONLY=1 drops even those, and the views are then written from the
# files in PNR_DIR and ECO_DIR as they stand, without make rebuilding them
# from the stages behind. A missing file still stops the stamp.
ifneq ($(VIEWS_ONLY),1)
$(BUILD)/stamps/views_ptu_layout.sha: | $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds
$(BUILD)/stamps/views_ptu_eco_layout.sha: | $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
$(BUILD)/stamps/views_ptu_eco2_layout.sha: | $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.gds
endif

# Write the views of one revision
# Arguments: the revision, its final folder and the prefix of its mode SDCs.
define views_revision
views-$(1): $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_pg.v $(VIEWS_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc) \
  $(VIEWS_DIR)/$(1)/reports/liberty_check.txt
	@cat $(VIEWS_DIR)/$(1)/reports/liberty_check.txt

# Copy the layout, the netlist and the parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF is the
# same extraction under the corner's name.
$(VIEWS_DIR)/$(1)/$(1).gds: $(BUILD)/stamps/views_$(1)_layout.sha
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(BUILD)/stamps/views_$(1)_layout.sha
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(BUILD)/stamps/views_$(1)_layout.sha
	@mkdir -p $$(@D)
	cp $(2)/6_final.spef $$@

# Write the abstract and the netlist with supplies
$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1)_pg.v &: $(BUILD)/stamps/views_$(1)_layout.sha $(BUILD)/stamps/views_abstract.sha
	@mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	VIEWS_DB=$(2)/6_final.odb VIEWS_LEF=$(VIEWS_DIR)/$(1)/$(1).lef VIEWS_POWER_NETLIST=$(VIEWS_DIR)/$(1)/$(1)_pg.v \
	  $(OPENROAD) -log $(VIEWS_WORK)/$(1)/abstract.log flow/views_abstract.tcl \
	  || { rm -f $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1)_pg.v; exit 1; }

# Flatten each mode's SDC
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(BUILD)/stamps/views_sdc.sha
	@mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	VIEWS_MODE_SDC=constraints/$(3)_$$*.sdc VIEWS_FLAT_SDC=$$@ \
	  $(OPENROAD) -log $(VIEWS_WORK)/$(1)/sdc_$$*.log flow/views_sdc.tcl || { rm -f $$@; exit 1; }

# Write the timing model of one corner in a session of its own
$(VIEWS_DIR)/$(1)/$(1)_%.lib $(VIEWS_DIR)/$(1)/reports/clock_latency_%.txt: $(VIEWS_DIR)/$(1)/$(1)_func.sdc \
  $(BUILD)/stamps/views_$(1)_layout.sha $(BUILD)/stamps/views_timing.sha
	@mkdir -p $(VIEWS_DIR)/$(1)/reports $(VIEWS_WORK)/$(1)/$$*
	PNR_DIR=$(VIEWS_WORK)/$(1)/$$* PNR_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$$* \
	  VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_SDC=$(VIEWS_DIR)/$(1)/$(1)_func.sdc \
	  VIEWS_LIBRARY=$(1)_$$* VIEWS_LIBERTY=$(VIEWS_DIR)/$(1)/$(1)_$$*.lib \
	  VIEWS_REPORT=$(VIEWS_DIR)/$(1)/reports/clock_latency_$$*.txt \
	  $(OPENROAD) -log $(VIEWS_WORK)/$(1)/$$*/views.log flow/views.tcl \
	  || { rm -f $(VIEWS_DIR)/$(1)/$(1)_$$*.lib $(VIEWS_DIR)/$(1)/reports/clock_latency_$$*.txt; exit 1; }

# Read the models back in a fresh session and compare the corners
$(VIEWS_DIR)/$(1)/reports/liberty_check.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
  $(VIEWS_DIR)/$(1)/$(1).v $(BUILD)/stamps/views_check.sha
	VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_CHECK_REPORT=$$@ \
	  VIEWS_LIBERTY_SS=$(VIEWS_DIR)/$(1)/$(1)_ss.lib VIEWS_LIBERTY_TT=$(VIEWS_DIR)/$(1)/$(1)_tt.lib \
	  VIEWS_LIBERTY_FF=$(VIEWS_DIR)/$(1)/$(1)_ff.lib \
	  $(OPENROAD) -log $(VIEWS_WORK)/$(1)/check.log flow/views_check.tcl || { rm -f $$@; exit 1; }
endef

$(eval $(call views_revision,ptu,$(PNR_DIR),ptu))
$(eval $(call views_revision,ptu_eco,$(ECO_DIR),ptu_eco))

# The third stepping keeps the second stepping's SDCs.
$(eval $(call views_revision,ptu_eco2,$(ECO2_DIR),ptu_eco))
