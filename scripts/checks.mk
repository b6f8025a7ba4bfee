# Doradito-CPS own layout checks

FLOW_BUILD ?= build/doradito_cps
CHECKS_WORK ?= build/checks
CHECKS_DATABASE ?= $(FLOW_BUILD)/place.odb
CHECKS_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 8

.PHONY: scan-shift check-clock check-vt check-outline own-checks test-own-checks
.PHONY: test-scan-shift test-check-clock test-check-vt test-check-outline

# Shift through every scan chain of the netlist
# The clock stage stitches the chains again along the clock leaves and writes its own record.
SCAN_RECORD ?= $(if $(filter %/place.odb %/place_global.odb,$(CHECKS_DATABASE)),$(FLOW_BUILD)/scan_chains.txt,$(FLOW_BUILD)/scan_chains_cts.txt)

scan-shift:
	SCAN_WORK=$(CHECKS_WORK)/scan_shift SCAN_DATABASE=$(CHECKS_DATABASE) SCAN_RECORD=$(SCAN_RECORD) scripts/scan_shift/run.sh

# Check the clock trees at both corners in both modes
# Without CLOCK_DATABASE the latest stage present is checked.
check-clock:
	@mkdir -p $(CHECKS_WORK)
	CHECK_WORK=$(CHECKS_WORK)/clock $(if $(CLOCK_DATABASE),CHECK_DATABASE=$(CLOCK_DATABASE)) \
	  $(CHECKS_OPENROAD) scripts/check_clock.tcl

check-vt:
	CHECK_DATABASE=$(CHECKS_DATABASE) $(CHECKS_OPENROAD) scripts/check_vt.tcl

check-outline:
	CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb $(CHECKS_OPENROAD) scripts/check_outline.tcl

own-checks: scan-shift check-clock check-vt check-outline

# Run a check on a failing case and expect it to fail with the given message
define expect_failure
	@mkdir -p $(CHECKS_WORK)
	@echo "Running the failing case $(1)"
	@if $(2) > $(CHECKS_WORK)/$(1).log 2>&1; then \
	  echo "FAIL: the check passed tests/cases/$(1).tcl"; exit 1; \
	elif grep -q "$(3)" $(CHECKS_WORK)/$(1).log; then \
	  echo "PASS: $(1) refused: $$(grep -m1 "$(3)" $(CHECKS_WORK)/$(1).log | sed 's/^ *//')"; \
	else \
	  tail -5 $(CHECKS_WORK)/$(1).log; echo "FAIL: $(1) failed without '$(3)', log in $(CHECKS_WORK)/$(1).log"; exit 1; \
	fi
endef

test-scan-shift:
	$(call expect_failure,scan_skipped_flop,SCAN_EDIT=tests/cases/scan_skipped_flop.tcl \
	  SCAN_WORK=$(CHECKS_WORK)/scan_shift_case SCAN_DATABASE=$(CHECKS_DATABASE) SCAN_RECORD=$(SCAN_RECORD) \
	  scripts/scan_shift/run.sh,FAIL chain  5)

test-check-clock:
	$(call expect_failure,clock_tree_removed,CHECK_EDIT=tests/cases/clock_tree_removed.tcl CHECK_CORNER=ss CHECK_MODE=func \
	  CHECK_WORK=$(CHECKS_WORK)/clock_case CHECK_DATABASE=$(if $(CLOCK_DATABASE),$(CLOCK_DATABASE),$(CHECKS_DATABASE)) \
	  $(CHECKS_OPENROAD) scripts/check_clock.tcl,no clock tree on clk)

test-check-vt:
	$(call expect_failure,vt_slvt_heavy,CHECK_EDIT=tests/cases/vt_slvt_heavy.tcl CHECK_DATABASE=$(CHECKS_DATABASE) \
	  $(CHECKS_OPENROAD) scripts/check_vt.tcl,FAIL: SLVT is)

test-check-outline:
	$(call expect_failure,outline_signal_on_m8,CHECK_EDIT=tests/cases/outline_signal_on_m8.tcl \
	  CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb \
	  $(CHECKS_OPENROAD) scripts/check_outline.tcl,FAIL signal wires M1 to M7)

test-own-checks: test-scan-shift test-check-clock test-check-vt test-check-outline
