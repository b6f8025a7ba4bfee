# Doradito-CPS build
SHELL := /bin/bash
TOP := doradito_cps
CONFIG := signoff/$(TOP).toml
# Extra options of the whole sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
BUILD := build

.PHONY: all test lint reference ci-signoff signoff

all: test

# Run the test suite that CI runs
test:
	bash scripts/run_tests.sh

# Check the sources
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP) -Irtl rtl/cps_pkg.sv $(filter-out rtl/cps_pkg.sv,$(wildcard rtl/*.sv)) rtl/macros/*.sv \
	  tb/models/ICGx1_ASAP7_75t_L.sv

# Run the reference model's own tests
reference:
	python3 model/test_cps_ref.py

# Run the bench, coverage and mutants through signoff
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench

# Rebuild to GDS and the hand-off views, then run the sign-off and the own checks on the final layout
# Every step runs (the own checks with -k, so that one failing check does not skip the next), and the target
# fails if any of them fails.
signoff: views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks CHECKS_DATABASE=$(BUILD)/$(TOP)/final.odb || status=1; \
	bash tests/four_state/run.sh || status=1; \
	exit $$status

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include tb/tb.mk
