# Floorplan through placement

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/ptu.v
PNR_SDC ?= constraints/ptu_func.sdc
export PNR_DIR PNR_NETLIST PNR_SDC

OPENROAD := openroad -no_init -exit

.PHONY: floorplan scan gplace place check-floorplan picture

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
gplace: $(PNR_DIR)/3_gplace.odb
place: $(PNR_DIR)/reports/place_summary.txt
picture: runs/ptu_placed.png

# Stage inputs by content
$(eval $(call content_stamp,pnr_floorplan,flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl $(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call content_stamp,pnr_scan,flow/setup.tcl flow/scan.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_gplace,flow/setup.tcl flow/global_place.tcl flow/scan_tree.tcl flow/port_bands.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_place,flow/setup.tcl flow/place.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_report,flow/setup.tcl flow/report_place.tcl flow/report.tcl $(PNR_SDC)))

# The netlist is built before its hash is taken.
$(BUILD)/stamps/pnr_floorplan.sha: $(PNR_NETLIST)

# A failed stage leaves no database, so the next run starts there again.
$(PNR_DIR)/1_floorplan.odb: $(BUILD)/stamps/pnr_floorplan.sha
	@mkdir -p $(@D)
	$(OPENROAD) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb $(BUILD)/stamps/pnr_scan.sha
	$(OPENROAD) -log $(PNR_DIR)/2_scan.log flow/scan.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/3_gplace.odb: $(PNR_DIR)/2_scan.odb $(BUILD)/stamps/pnr_gplace.sha
	$(OPENROAD) -log $(PNR_DIR)/3_gplace.log flow/global_place.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_gplace.odb $(BUILD)/stamps/pnr_place.sha
	$(OPENROAD) -log $(PNR_DIR)/4_place.log flow/place.tcl || { rm -f $@; exit 1; }

# The report reads the placed database, so a failed report keeps it.
$(PNR_DIR)/reports/place_summary.txt: $(PNR_DIR)/4_place.odb $(BUILD)/stamps/pnr_report.sha
	$(OPENROAD) -log $(PNR_DIR)/4_report.log flow/report_place.tcl || { rm -f $@; exit 1; }

check-floorplan: $(PNR_DIR)/3_gplace.odb
	$(OPENROAD) -log $(PNR_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# Draw the placed cells by unit
# The GUI cannot write images here, so OpenROAD writes the boxes and KLayout
# draws them.
PICTURE_DIR ?= $(BUILD)/pictures

runs/ptu_placed.png: $(PNR_DIR)/4_place.odb flow/picture_data.tcl flow/picture_map.py
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_KIND=placed PICTURE_DATA=$(PICTURE_DIR)/ptu_placed.txt \
	  $(OPENROAD) -log $(PICTURE_DIR)/ptu_placed.log flow/picture_data.tcl
	klayout -zz -r flow/picture_map.py -rd kind=placed -rd data_file=$(PICTURE_DIR)/ptu_placed.txt -rd image_file=$@
