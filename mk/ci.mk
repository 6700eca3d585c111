# Continuous integration

.PHONY: ci ci-function ci-tests ci-flow ci-early ci-floorplan

ci: ci-function ci-tests ci-flow ci-early ci-floorplan

# sign-off of the sources and the bench
ci-function:
	signoff run signoff/ptu.toml --only lock,design,bench --out $(BUILD)/ci/function

# reference model tests
ci-tests:
	python3 -m pytest -q tests

# flow through placement
ci-flow: place

# constraints and taps on the placed database
ci-early: place
	signoff run signoff/ptu.toml --early $(BUILD)/pnr/3_place.odb --out $(BUILD)/ci/early

# floorplan and scan targets
ci-floorplan: check-floorplan
