# ECO revision: hold and transition repair on the base revision's final database

# The base revision's folder and the kit are named here too, because this
# file is read before mk/pnr.mk and mk/route.mk.
PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_DIR ?= $(BUILD)/pnr_eco
ECO_EDIT_DIR ?= $(ECO_DIR)/edit
ECO_SDC_DIR ?= constraints
ECO_REPORT_SESSIONS := ss_func ss_shift tt_func tt_shift ff_func ff_shift

.PHONY: eco-rev eco-count eco-sdc-check eco-report

eco-rev: $(ECO_DIR)/6_final.gds eco-count eco-sdc-check

$(eval $(call content_stamp,eco_edit,flow/setup.tcl flow/eco_rev.tcl flow/eco_common.tcl flow/hold_fix.tcl constraints/ptu_eco_func.sdc constraints/ptu_func.sdc))
$(eval $(call content_stamp,eco_route,flow/setup.tcl flow/eco_rev_route.tcl flow/eco_common.tcl))
$(eval $(call content_stamp,eco_extract,flow/setup.tcl flow/route_extract.tcl constraints/ptu_eco_func.sdc constraints/ptu_func.sdc))
$(eval $(call content_stamp,eco_post,flow/setup.tcl flow/eco_rev_post.tcl flow/eco_common.tcl flow/hold_fix.tcl constraints/ptu_eco_func.sdc constraints/ptu_func.sdc))
$(eval $(call content_stamp,eco_final,flow/setup.tcl flow/final.tcl constraints/ptu_eco_func.sdc constraints/ptu_func.sdc))

# Edit the base revision's final database
# final.tcl writes the SPEF beside the database, so the database stands for both.
$(ECO_EDIT_DIR)/7_eco_edit.odb: $(PNR_DIR)/6_final.odb $(BUILD)/stamps/eco_edit.sha
	@mkdir -p $(@D)
	PNR_DIR=$(ECO_EDIT_DIR) PNR_SDC=constraints/ptu_eco_func.sdc ECO_BASE_DIR=$(PNR_DIR) \
	  $(OPENROAD) -log $(ECO_EDIT_DIR)/7_eco_edit.log flow/eco_rev.tcl || { rm -f $@; exit 1; }

$(ECO_EDIT_DIR)/7_eco.odb: $(ECO_EDIT_DIR)/7_eco_edit.odb $(BUILD)/stamps/eco_route.sha
	PNR_DIR=$(ECO_EDIT_DIR) PNR_SDC=constraints/ptu_eco_func.sdc \
	  $(OPENROAD) -log $(ECO_EDIT_DIR)/7_eco.log flow/eco_rev_route.tcl || { rm -f $@; exit 1; }

# Repair what the route left, on its extraction
# The detailed route reroutes untouched neighbours as well: on the first
# routed ECO revision, axi_wdata[182] went from 81.4 ps to 90.4 ps of
# transition with the same driver and input slew, which sign-off failed.
# The edited and routed database is therefore extracted and given the base
# revision's routed ECO under the ECO revision's SDC, with the drivers of
# output ports repaired as well (flow/eco_rev_post.tcl): threshold swaps and
# repair of the pins and ports over 90 ps, and hold cells where hold is under
# 1 ps with 10 ps of uncertainty. It routes again only what that round
# touched.
$(ECO_DIR)/7_route.odb: $(ECO_EDIT_DIR)/7_eco.odb
	cp $< $@

$(ECO_DIR)/7_route.spef: $(ECO_DIR)/7_route.odb $(BUILD)/stamps/eco_extract.sha
	PNR_DIR=$(ECO_DIR) PNR_SDC=constraints/ptu_eco_func.sdc \
	  $(OPENROAD) -log $(ECO_DIR)/7_route_extract.log flow/route_extract.tcl || { rm -f $@; exit 1; }

$(ECO_DIR)/7_eco_edit.odb: $(ECO_DIR)/7_route.odb $(ECO_DIR)/7_route.spef $(BUILD)/stamps/eco_post.sha
	PNR_DIR=$(ECO_DIR) PNR_SDC=constraints/ptu_eco_func.sdc \
	  $(OPENROAD) -log $(ECO_DIR)/7_eco_edit.log flow/eco_rev_post.tcl || { rm -f $@; exit 1; }

$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/7_eco_edit.odb $(BUILD)/stamps/eco_route.sha
	PNR_DIR=$(ECO_DIR) PNR_SDC=constraints/ptu_eco_func.sdc \
	  $(OPENROAD) -log $(ECO_DIR)/7_eco.log flow/eco_rev_route.tcl || { rm -f $@; exit 1; }

# Fill and write the views as the base revision does
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/7_eco.odb $(BUILD)/stamps/eco_final.sha
	PNR_DIR=$(ECO_DIR) PNR_SDC=constraints/ptu_eco_func.sdc \
	  $(OPENROAD) -log $(ECO_DIR)/6_final.log flow/final.tcl || { rm -f $@; exit 1; }

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --reference-dir $(ECO_DIR)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ptu -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/6_gds.log 2>&1 || { rm -f $@; cat $(ECO_DIR)/6_gds.log; exit 1; }

# Count the touched instances against the base revision
eco-count: $(ECO_DIR)/6_final.odb
	ECO_COUNT_BASE=$(PNR_DIR)/6_final.odb ECO_COUNT_DB=$(ECO_DIR)/6_final.odb \
	  $(OPENROAD) -log $(ECO_DIR)/eco_count.log scripts/eco_count.tcl

# Draw the cells that the ECO touched
.PHONY: picture-eco
picture-eco: runs/ptu_eco_touched.png
runs/ptu_eco_touched.png: $(ECO_DIR)/6_final.odb $(PNR_DIR)/6_final.odb flow/picture_data.tcl flow/picture_map.py flow/eco_common.tcl flow/eco_share.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_BASE_DB=$(PNR_DIR)/6_final.odb PICTURE_KIND=touched PICTURE_DATA=$(PICTURE_DIR)/ptu_eco_touched.txt \
	  $(OPENROAD) -log $(PICTURE_DIR)/ptu_eco_touched.log flow/picture_data.tcl
	klayout -zz -r flow/picture_map.py -rd kind=touched -rd data_file=$(PICTURE_DIR)/ptu_eco_touched.txt -rd image_file=$@

# Check that each ECO SDC is its base SDC with the two new limits
# Comments and blank lines aside, the file must hold exactly these lines.
eco-sdc-check:
	@for mode in func shift; do \
	  printf '%s\n' "source [file join [file dirname [file normalize [info script]]] ptu_$$mode.sdc]" \
	    'set_clock_uncertainty -hold 10 [all_clocks]' 'set_max_transition 90 [current_design]' > $(BUILD)/eco_sdc_$$mode.expected; \
	  grep -v -e '^#' -e '^[[:space:]]*$$' $(ECO_SDC_DIR)/ptu_eco_$$mode.sdc | diff $(BUILD)/eco_sdc_$$mode.expected - \
	    || { echo "FAIL: $(ECO_SDC_DIR)/ptu_eco_$$mode.sdc differs from ptu_$$mode.sdc beyond hold uncertainty and max transition"; exit 1; }; \
	  echo "eco sdc check: ptu_eco_$$mode.sdc is ptu_$$mode.sdc with hold uncertainty 10 ps and max transition 90 ps"; \
	done

# Time the ECO revision, one corner and mode per session
eco-report: $(foreach session,$(ECO_REPORT_SESSIONS),$(ECO_DIR)/reports/timing_$(session).txt)
	@cat $^

$(ECO_DIR)/reports/timing_%.txt: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/sessions/$*
	PNR_DIR=$(ECO_DIR)/sessions/$* PNR_SDC=constraints/ptu_eco_$(word 2,$(subst _, ,$*)).sdc \
	  ECO_REPORT_DB=$(ECO_DIR)/6_final.odb ECO_REPORT_SPEF=$(ECO_DIR)/6_final.spef ECO_REPORT_CORNER=$(word 1,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(ECO_DIR)/sessions/$*/report.log flow/eco_report.tcl
	grep '^eco report' $(ECO_DIR)/sessions/$*/report.log > $@
