# Placement fill check

FILL_DB ?= $(BUILD)/pnr/3_gplace.odb
FILL_LOG ?= $(BUILD)/pnr/check_fill.log

.PHONY: check-fill

# Check another stage with FILL_DB, e.g. make check-fill FILL_DB=build/pnr/4_place.odb
check-fill: $(FILL_DB)
	@mkdir -p $(dir $(FILL_LOG))
	FILL_DB=$(FILL_DB) $(OPENROAD) -log $(FILL_LOG) scripts/check_fill.tcl

# Check the placed, clock-tree and global-route databases
# Each database is checked in a session of its own, and every log is kept.
FILL_STAGES := 4_place 5_cts 6_grt

.PHONY: check-fill-stages
check-fill-stages: $(foreach stage,$(FILL_STAGES),$(PNR_DIR)/$(stage).odb)
	@set -o pipefail; status=0; for stage in $(FILL_STAGES); do \
	  FILL_DB=$(PNR_DIR)/$$stage.odb $(OPENROAD) -log $(PNR_DIR)/check_fill_$$stage.log scripts/check_fill.tcl \
	    | grep -E '^(PASS|FAIL)' || status=1; \
	done; exit $$status
