# Own layout checks

CHECK_DB ?= $(BUILD)/pnr/6_final.odb
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
OWN_CHECK_REVISION ?= ptu
CHECK_SESSIONS := ss_func ss_shift tt_func tt_shift ff_func ff_shift

.PHONY: own-checks

own-checks: $(foreach session,$(CHECK_SESSIONS),$(CHECK_DIR)/$(session).txt)
	python3 scripts/own_checks_summary.py $(CHECK_DIR) $(CHECK_SESSIONS)

# Run one session per corner and mode
# OpenSTA mixes the clock latencies of corners loaded together. A session
# that stops early leaves no report and the summary fails on the gap, so the
# session's own exit status is ignored here.
$(CHECK_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-OWN_CHECK_CORNER=$(word 1,$(subst _, ,$*)) OWN_CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  OWN_CHECK_DIR=$(CHECK_DIR) CHECK_DB=$(CHECK_DB) PNR_THREADS=$(CHECK_THREADS) OWN_CHECK_REVISION=$(OWN_CHECK_REVISION) \
	  $(OPENROAD) -log $(CHECK_DIR)/$*.log scripts/own_checks.tcl | grep -E '^(own checks|FAIL)'

# Reset cones of the flops without reset
# No flop without reset may see an asynchronously asserting reset in its D,
# enable or clock gate. The released RTL loads its APB hold registers under
# rst_apb_n, so there the check must fail on exactly those three.
RESET_CONES_DIR := $(BUILD)/ci/reset_cones
RESET_CONES_RELEASED := u_apb_regs.hold_addr u_apb_regs.hold_write u_apb_regs.hold_wdata

.PHONY: check-reset-cones check-reset-cones-released

check-reset-cones: eco2-src
	python3 scripts/check_reset_cones.py --out $(RESET_CONES_DIR)/eco2 \
	  --macros $(wildcard $(ECO2_SRC)/tb/macros/*.sv) -- $(SYNTH_ECO2_RTL)

check-reset-cones-released:
	python3 scripts/check_reset_cones.py --out $(RESET_CONES_DIR)/released \
	  $(addprefix --expect ,$(RESET_CONES_RELEASED)) \
	  --macros $(wildcard tb/macros/*.sv) -- $(SYNTH_RTL)
