# Placement fill check

FILL_DB ?= $(BUILD)/pnr/3_gplace.odb
FILL_LOG ?= $(BUILD)/pnr/check_fill.log

.PHONY: check-fill

# Check another stage with FILL_DB, e.g. make check-fill FILL_DB=build/pnr/4_place.odb
check-fill: $(FILL_DB)
	@mkdir -p $(dir $(FILL_LOG))
	FILL_DB=$(FILL_DB) $(OPENROAD) -log $(FILL_LOG) scripts/check_fill.tcl
