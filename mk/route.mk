# Scan stitching, clock tree, routing and GDS

PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: stitch cts grt route eco final gds

stitch: $(PNR_DIR)/4_1_scan.odb
cts: $(PNR_DIR)/5_cts.odb
grt: $(PNR_DIR)/6_grt.odb
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/7_eco.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

$(eval $(call content_stamp,pnr_stitch,flow/setup.tcl flow/scan_stitch.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_cts,flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl scripts/clock_report.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_grt,flow/setup.tcl flow/global_route.tcl flow/hold_fix.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_route,flow/setup.tcl flow/detail_route.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_extract,flow/setup.tcl flow/route_extract.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_eco,flow/setup.tcl flow/eco.tcl flow/eco_common.tcl flow/hold_fix.tcl $(PNR_SDC)))
$(eval $(call content_stamp,pnr_eco_route,flow/setup.tcl flow/eco_route.tcl flow/eco_common.tcl))
$(eval $(call content_stamp,pnr_final,flow/setup.tcl flow/final.tcl $(PNR_SDC)))

$(PNR_DIR)/4_1_scan.odb: $(PNR_DIR)/4_place.odb $(BUILD)/stamps/pnr_stitch.sha
	$(OPENROAD) -log $(PNR_DIR)/4_1_scan.log flow/scan_stitch.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_1_scan.odb $(BUILD)/stamps/pnr_cts.sha
	$(OPENROAD) -log $(PNR_DIR)/5_cts.log flow/cts.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/6_grt.odb: $(PNR_DIR)/5_cts.odb $(BUILD)/stamps/pnr_grt.sha
	$(OPENROAD) -log $(PNR_DIR)/6_grt.log flow/global_route.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/7_route.odb: $(PNR_DIR)/6_grt.odb $(BUILD)/stamps/pnr_route.sha
	$(OPENROAD) -log $(PNR_DIR)/7_route.log flow/detail_route.tcl || { rm -f $@; exit 1; }
	grep -E 'Start .*(iteration|optimization)|Number of violations|elapsed time' $(PNR_DIR)/7_route.log \
	  > $(PNR_DIR)/reports/route_passes.txt

$(PNR_DIR)/7_route.spef: $(PNR_DIR)/7_route.odb $(BUILD)/stamps/pnr_extract.sha
	$(OPENROAD) -log $(PNR_DIR)/7_route_extract.log flow/route_extract.tcl || { rm -f $@; exit 1; }

# The ECO edits and global routes in one session and routes in detail in
# the next, so a failed detailed route keeps the edited database.
$(PNR_DIR)/7_eco_edit.odb: $(PNR_DIR)/7_route.odb $(PNR_DIR)/7_route.spef $(BUILD)/stamps/pnr_eco.sha
	$(OPENROAD) -log $(PNR_DIR)/7_eco_edit.log flow/eco.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco_edit.odb $(BUILD)/stamps/pnr_eco_route.sha
	$(OPENROAD) -log $(PNR_DIR)/7_eco.log flow/eco_route.tcl || { rm -f $@; exit 1; }

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/7_eco.odb $(BUILD)/stamps/pnr_final.sha
	$(OPENROAD) -log $(PNR_DIR)/6_final.log flow/final.tcl || { rm -f $@; exit 1; }

# Stream the layout with KLayout
# The technology file names its LEFs relative to the DEF's folder, so it is
# generated there. The SRAM abstracts have no layout, so they stay empty.
$(PNR_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --reference-dir $(PNR_DIR)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(PNR_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ptu -rd in_def=$(PNR_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/6_gds.log 2>&1 || { rm -f $@; cat $(PNR_DIR)/6_gds.log; exit 1; }

.PHONY: check-chains
check-chains: $(PNR_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) -log $(PNR_DIR)/check_chains.log scripts/check_chains.tcl

# Draw the routed layout
.PHONY: picture-routed picture-congestion picture-violations pictures
picture-routed: runs/ptu_routed.png
runs/ptu_routed.png: $(PNR_DIR)/6_final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd layout_file=$(PNR_DIR)/6_final.def -rd image_file=$@

# Draw the global route usage per GCell
picture-congestion: runs/ptu_congestion.png
runs/ptu_congestion.png: $(PNR_DIR)/6_grt.odb flow/picture_data.tcl flow/picture_map.py
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_KIND=congestion PICTURE_DATA=$(PICTURE_DIR)/ptu_congestion.txt \
	  $(OPENROAD) -log $(PICTURE_DIR)/ptu_congestion.log flow/picture_data.tcl
	klayout -zz -r flow/picture_map.py -rd kind=congestion -rd data_file=$(PICTURE_DIR)/ptu_congestion.txt -rd image_file=$@

# Draw the router's violations
# The router rewrites its report after the last pass, so that report is the
# default. Set ROUTE_DRC_REPORT to draw an earlier pass.
ROUTE_DRC_REPORT ?= $(PNR_DIR)/reports/route_drc.rpt

picture-violations: runs/ptu_violations.png
runs/ptu_violations.png: $(PNR_DIR)/7_route.odb flow/picture_data.tcl flow/picture_map.py
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_KIND=frame PICTURE_DATA=$(PICTURE_DIR)/ptu_violations.txt \
	  $(OPENROAD) -log $(PICTURE_DIR)/ptu_violations.log flow/picture_data.tcl
	klayout -zz -r flow/picture_map.py -rd kind=violations -rd data_file=$(PICTURE_DIR)/ptu_violations.txt \
	  -rd report_file=$(ROUTE_DRC_REPORT) -rd image_file=$@

pictures: picture picture-congestion picture-violations picture-routed
