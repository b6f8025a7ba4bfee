# Doradito-CPS implementation targets

FLOW_DESIGN := doradito_cps
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_RTL ?= rtl
FLOW_THREADS := 8
# The detailed router's stages run on more threads: they take most of the flow's time, and nothing runs beside
# them, since one of them takes up to 32 GB.
ROUTE_THREADS := 14
ROUTE_STAGES := route repair eco
export FLOW_BUILD FLOW_RTL ROUTE_THREADS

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
cts_inputs := $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/clock.tcl $(FLOW_SCRIPTS)/scan_order.tcl $(FLOW_SCRIPTS)/corners.tcl \
  $(FLOW_COMMON)
route_global_inputs := $(FLOW_BUILD)/cts.odb $(FLOW_SCRIPTS)/route_global.tcl $(FLOW_SCRIPTS)/route_layers.tcl \
  $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
route_inputs := $(FLOW_BUILD)/route_global.odb $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/nudge.tcl \
  flow/lib/route_attempts.sh $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
repair_global_inputs := $(FLOW_BUILD)/route.odb $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/route_layers.tcl \
  $(FLOW_SCRIPTS)/edits.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
repair_inputs := $(FLOW_BUILD)/repair_global.odb $(FLOW_SCRIPTS)/reroute.tcl $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/nudge.tcl \
  $(FLOW_SCRIPTS)/wire_types.tcl flow/lib/route_attempts.sh $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
eco_global_inputs := $(FLOW_BUILD)/repair.odb $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/edits.tcl \
  $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
eco_inputs := $(FLOW_BUILD)/eco_global.odb $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/nudge.tcl \
  $(FLOW_SCRIPTS)/wire_types.tcl flow/lib/route_attempts.sh $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
final_inputs := $(FLOW_BUILD)/eco.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_COMMON)
views_inputs := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/corners.tcl \
  $(FLOW_COMMON)

$(FLOW_BUILD)/synth.inputs: $(synth_inputs) FORCE
$(FLOW_BUILD)/floorplan.inputs: $(floorplan_inputs) FORCE
$(FLOW_BUILD)/pdn.inputs: $(pdn_inputs) FORCE
$(FLOW_BUILD)/place.inputs: $(place_inputs) FORCE
$(FLOW_BUILD)/cts.inputs: $(cts_inputs) FORCE
$(FLOW_BUILD)/route_global.inputs: $(route_global_inputs) FORCE
$(FLOW_BUILD)/route.inputs: $(route_inputs) FORCE
$(FLOW_BUILD)/repair_global.inputs: $(repair_global_inputs) FORCE
$(FLOW_BUILD)/repair.inputs: $(repair_inputs) FORCE
$(FLOW_BUILD)/eco_global.inputs: $(eco_global_inputs) FORCE
$(FLOW_BUILD)/eco.inputs: $(eco_inputs) FORCE
$(FLOW_BUILD)/final.inputs: $(final_inputs) FORCE
$(FLOW_BUILD)/views.inputs: $(views_inputs) FORCE

# Hash stage inputs
$(FLOW_BUILD)/%.inputs:
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's|$(FLOW_BUILD)/||'; echo "threads $(FLOW_THREADS)$(if $(filter $*,$(ROUTE_STAGES)), route $(ROUTE_THREADS))"; } > $@.new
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

# Count cells and flops by unit in a synthesis with the hierarchy kept
size:
	$(call run_stage,size,$(YOSYS) -c scripts/size_by_unit.tcl)
	python3 scripts/size_table.py $(FLOW_BUILD)/size_stat.json

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call run_stage,place,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call run_stage,cts,$(OPENROAD) $(FLOW_SCRIPTS)/clock.tcl)

$(FLOW_BUILD)/route_global.odb: $(FLOW_BUILD)/route_global.inputs
	$(call run_stage,route_global,$(OPENROAD) $(FLOW_SCRIPTS)/route_global.tcl)

# Route in detail, in up to three attempts
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call run_stage,route,bash flow/lib/route_attempts.sh $(FLOW_BUILD)/route_nudges.txt env $(OPENROAD) \
	  $(FLOW_SCRIPTS)/route.tcl)

# Repair the last timing misses on the routed database from its extracted parasitics
$(FLOW_BUILD)/repair_global.odb: $(FLOW_BUILD)/repair_global.inputs
	$(call run_stage,extract,$(OPENROAD) $(FLOW_SCRIPTS)/extract.tcl)
	$(call run_stage,repair,$(OPENROAD) $(FLOW_SCRIPTS)/repair.tcl)

# Route the changed nets in detail, in up to three attempts
$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/repair.inputs
	$(call run_stage,reroute,bash flow/lib/route_attempts.sh $(FLOW_BUILD)/repair_nudges.txt env $(OPENROAD) \
	  $(FLOW_SCRIPTS)/reroute.tcl)

# Mend the timing that the routing of the repair left, on the repaired database's own parasitics
$(FLOW_BUILD)/eco_global.odb: $(FLOW_BUILD)/eco_global.inputs
	$(call run_stage,eco_extract,EXTRACT_STAGE=repair $(OPENROAD) $(FLOW_SCRIPTS)/extract.tcl)
	$(call run_stage,eco,$(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl)

# Route the ECO's changed nets in detail, in up to three attempts
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call run_stage,eco_route,bash flow/lib/route_attempts.sh $(FLOW_BUILD)/eco_nudges.txt env $(OPENROAD) \
	  $(FLOW_SCRIPTS)/eco_route.tcl)

# The shift session reads back the parasitics that the functional one extracted
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call run_stage,final,$(OPENROAD) $(FLOW_SCRIPTS)/final.tcl)
	$(call run_stage,final_shift,FLOW_MODE=shift $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl)

# Stream the layout with the platform's layer map and the kit's cell layouts
# The SRAMs have no layout in the kit and stay empty cells. The technology file names its LEFs relative to the
# DEF's folder, so it is generated there.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(KIT_DIR)/lef/$(sram).lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(FLOW_BUILD)
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/final.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

# Write the hand-off views
# Each mode's constraints come from a session with both corners, and the late and early timing models of each
# corner from a session of their own, so that the fast models keep the fast clock-to-output times.
$(FLOW_BUILD)/views/$(FLOW_DESIGN).lef: $(FLOW_BUILD)/views.inputs
	$(call run_stage,views_func,FLOW_VIEW=func $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl)
	$(call run_stage,views_shift,FLOW_VIEW=shift $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl)
	$(call run_stage,views_slow,FLOW_VIEW=slow $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl)
	$(call run_stage,views_fast,FLOW_VIEW=fast $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl)
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/$(FLOW_DESIGN).gds
	for corner in slow fast; do cp $(FLOW_BUILD)/final_$$corner.spef $(FLOW_BUILD)/views/$(FLOW_DESIGN)_$$corner.spef; done

# Read every view back with a tool that uses it
check-views:
	VIEW_THREADS=$(FLOW_THREADS) bash scripts/check_views.sh

# The read-back must fail on an abstract with a pin inside the macro, and on early models that hold the late tables
test-check-views:
	$(call expect_failure,views_pin_off_edge,VIEW_EDIT=tests/cases/views_pin_off_edge.tcl \
	  $(OPENROAD) scripts/check_views.tcl,FAIL pin cmd_valid)
	$(call expect_failure,views_late_as_early,VIEW_EDIT=tests/cases/views_late_as_early.tcl \
	  $(OPENROAD) scripts/check_views.tcl,FAIL slow cmd_rsp_valid early)

# Retry a routing stage after DRT-1231, and fail on a copy of the retry script that lists no stopping instance
test-route-attempts:
	bash tests/route_attempts/run.sh
	@mkdir -p build/test
	sed '/sed -n/d' flow/lib/route_attempts.sh > build/test/route_attempts_no_list.sh
	@if ROUTE_ATTEMPTS_SCRIPT=build/test/route_attempts_no_list.sh bash tests/route_attempts/run.sh > build/test/route_attempts_no_list.log 2>&1; then \
	  echo "FAIL: the route_attempts test passed a retry script that lists no stopping instance"; exit 1; \
	else \
	  echo "PASS: the route_attempts test refused a retry script that lists no stopping instance"; \
	fi

# Break the core clock's latency down by tap and trace its earliest, median and latest registers, at a stage up
# to the clock tree (cts unless CLOCK_STAGE is set)
clock-paths:
	CLOCK_STAGE=$(or $(CLOCK_STAGE),cts) $(OPENROAD) scripts/clock_paths.tcl

# Draw the layout, the estimated congestion and the clock tree of a stage (final unless IMAGE_STAGE is set)
images:
	IMAGE_STAGE=$(or $(IMAGE_STAGE),final) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit -threads $(FLOW_THREADS) \
	  $(FLOW_SCRIPTS)/images.tcl

# Stage targets
.PHONY: synth size floorplan pdn place cts route_global route repair eco_global eco final views images clock-paths check-views test-check-views test-route-attempts flow-checks check-flow \
  check-floorplan test-check-floorplan FORCE
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route_global: $(FLOW_BUILD)/route_global.odb
route: $(FLOW_BUILD)/route.odb
repair: $(FLOW_BUILD)/repair.odb
eco_global: $(FLOW_BUILD)/eco_global.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/$(FLOW_DESIGN).lef
	$(MAKE) check-views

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
