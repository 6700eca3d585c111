# Clock tree

PNR_DIR ?= $(BUILD)/pnr
PNR_SDC ?= constraints/ptu_func.sdc

.PHONY: cts

cts: $(PNR_DIR)/5_cts.odb

$(eval $(call content_stamp,pnr_cts,flow/setup.tcl flow/cts.tcl scripts/clock_report.tcl $(PNR_SDC)))

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_place.odb $(BUILD)/stamps/pnr_cts.sha
	$(OPENROAD) -log $(PNR_DIR)/5_cts.log flow/cts.tcl || { rm -f $@; exit 1; }
