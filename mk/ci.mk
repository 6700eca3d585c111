# Continuous integration

.PHONY: ci ci-function ci-tests ci-eco2-function ci-eco2-tests ci-reset-cones ci-flow ci-early ci-floorplan ci-chains

ci: ci-function ci-tests ci-eco2-function ci-eco2-tests ci-reset-cones ci-flow ci-early ci-floorplan ci-chains

# sign-off of the sources, the bench, its coverage and its mutants
ci-function:
	signoff run signoff/ptu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# reference model tests
ci-tests:
	pytest-3 -q tests

# the third stepping's patched sources, bench, coverage and mutants
ci-eco2-function: eco2-src
	signoff run signoff/ptu_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/eco2_function

ci-eco2-tests: eco2-src
	pytest-3 -q $(ECO2_SRC)/tests

# reset cones of the unreset flops, on both steppings
ci-reset-cones: check-reset-cones check-reset-cones-released

# flow through global placement
ci-flow: gplace

# constraints and taps on the placed database
ci-early: gplace
	signoff run signoff/ptu.toml --early $(BUILD)/pnr/3_gplace.odb --out $(BUILD)/ci/early

# floorplan and scan targets
ci-floorplan: check-floorplan check-fill

# scan chains stitched on the global placement
ci-chains: gplace
	@mkdir -p $(BUILD)/ci/chains
	PNR_DIR=$(BUILD)/ci/chains STITCH_DB=$(BUILD)/pnr/3_gplace.odb \
	  $(OPENROAD) -log $(BUILD)/ci/chains/stitch.log flow/scan_stitch.tcl
	CHECK_DB=$(BUILD)/ci/chains/4_1_scan.odb $(OPENROAD) -log $(BUILD)/ci/chains/check.log scripts/check_chains.tcl
