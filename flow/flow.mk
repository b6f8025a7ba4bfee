# Doradito-CPS implementation targets

FLOW_DESIGN := doradito_cps
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_RTL ?= rtl
FLOW_THREADS := 8
export FLOW_BUILD FLOW_RTL

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := yosys

FLOW_SCRIPTS := flow/$(FLOW_DESIGN)
FLOW_COMMON := $(FLOW_SCRIPTS)/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard constraints/*.sdc)

# Inputs of each stage
# A stage reruns only when the hash of its inputs changes, so an unchanged netlist or database written again
# does not ripple down the flow.
synth_inputs := flow/synth.tcl $(FLOW_SCRIPTS)/setup.tcl $(wildcard $(FLOW_RTL)/*.sv)
floorplan_inputs := $(FLOW_BUILD)/synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_COMMON)
pdn_inputs := $(FLOW_BUILD)/floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_COMMON)
place_inputs := $(FLOW_BUILD)/pdn.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/synth.inputs: $(synth_inputs) FORCE
$(FLOW_BUILD)/floorplan.inputs: $(floorplan_inputs) FORCE
$(FLOW_BUILD)/pdn.inputs: $(pdn_inputs) FORCE
$(FLOW_BUILD)/place.inputs: $(place_inputs) FORCE

# Hash stage inputs
$(FLOW_BUILD)/%.inputs:
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's|$(FLOW_BUILD)/||'; echo "threads $(FLOW_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Run a stage with its log
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "Running $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW_BUILD)/logs/$(1).log; echo "$(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(FLOW_BUILD)/synth_stat.txt | head -2

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call run_stage,place,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl)

# Stage targets
.PHONY: synth floorplan pdn place cts route final flow-checks check-flow check-floorplan test-check-floorplan FORCE
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb

# Later stages are not written yet
cts route final: place
	@echo "The $@ stage is not implemented yet"; exit 1

# Checks on the placed design
check-flow: place
	$(OPENROAD) scripts/check_flow.tcl

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file with a wrong bank orientation
test-check-floorplan: place
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_orientation.tcl $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "FAIL: the floorplan check passed a wrong bank orientation"; exit 1; \
	else \
	  echo "PASS: the floorplan check refused a wrong bank orientation"; \
	fi

flow-checks: check-flow check-floorplan test-check-floorplan

FORCE:
