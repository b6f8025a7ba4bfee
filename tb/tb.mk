# Doradito-CPS bench targets

BENCH_WORK ?= build/bench
BENCH_FILES := tb/cps_bench_pkg.sv tb/cps_tb.sv tb/cps_tb_axi.sv tb/cps_tb_cluster.sv tb/cps_tb_command.sv tb/cps_tb_hbm.sv
PROBE_FILES := tb/cps_tb_tag_check.sv tb/cps_tb_slot_check.sv tb/cps_tb_victim_check.sv tb/cps_tb_grant_check.sv \
  tb/cps_tb_meet_check.sv tb/cps_tb_probes.sv
BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -O1 -j 4 --top-module cps_tb -Itb

.PHONY: test-tag-check test-model-cases test-stale-tag-check test-early-victim-check test-starved-entry-check \
  test-pool-scan-check unit-datapath formal-return-slot backlog-peak

# Build the bench with the scheduler probes around the RTL folder $(1), into $(2)
define probed_bench
	$(BENCH_VERILATOR) --Mdir $(2) -I$(1) $(1)/cps_pkg.sv $$(ls $(1)/*.sv | grep -v /cps_pkg.sv) $(1)/macros/*.sv \
	  tb/models/ICGx1_ASAP7_75t_L.sv $(BENCH_FILES) $(PROBE_FILES) > $(2).log 2>&1
endef

# Delay the ready bits by a cycle in a copy of the RTL and expect the tag_to_ready probe to fail
test-tag-check:
	@rm -rf $(BENCH_WORK)/tag_case
	@mkdir -p $(BENCH_WORK)/tag_case
	@echo "Applying tests/cases/tag_ready_delayed.patch to a copy of rtl/"
	cp -r rtl $(BENCH_WORK)/tag_case/rtl
	patch -s -p1 -d $(BENCH_WORK)/tag_case < tests/cases/tag_ready_delayed.patch
	@echo "Building the bench with the probes, log in $(BENCH_WORK)/tag_case/obj.log"
	$(call probed_bench,$(BENCH_WORK)/tag_case/rtl,$(BENCH_WORK)/tag_case/obj)
	@echo "Running test=latency on the copy"
	@$(BENCH_WORK)/tag_case/obj/Vcps_tb +test=latency +period_ns=1 > $(BENCH_WORK)/tag_case/run.log 2>&1; \
	if grep -q "BENCH FAIL.*one cycle after a set tag" $(BENCH_WORK)/tag_case/run.log; then \
	  echo "PASS: tag_ready_delayed refused: $$(grep -m1 'BENCH FAIL' $(BENCH_WORK)/tag_case/run.log)"; \
	else \
	  tail -5 $(BENCH_WORK)/tag_case/run.log; \
	  echo "FAIL: the tag_to_ready probe passed tests/cases/tag_ready_delayed.patch, log in $(BENCH_WORK)/tag_case/run.log"; \
	  exit 1; \
	fi

# Apply the patch $(2) to a copy of rtl/ in case folder $(1), run test $(3) and expect a BENCH FAIL line matching $(4)
# The run keeps going past the usual error limit, since other probes may fail on the same patch first.
define expect_bench_fail
	@rm -rf $(BENCH_WORK)/$(1)
	@mkdir -p $(BENCH_WORK)/$(1)
	@echo "Applying $(2) to a copy of rtl/"
	cp -r rtl $(BENCH_WORK)/$(1)/rtl
	patch -s -p1 -d $(BENCH_WORK)/$(1) < $(2)
	@echo "Building the bench with the probes, log in $(BENCH_WORK)/$(1)/obj.log"
	$(call probed_bench,$(BENCH_WORK)/$(1)/rtl,$(BENCH_WORK)/$(1)/obj)
	@echo "Running test=$(3) on the copy"
	@$(BENCH_WORK)/$(1)/obj/Vcps_tb +test=$(3) +period_ns=1 +error_limit=100000 > $(BENCH_WORK)/$(1)/run.log 2>&1; \
	if grep -q "BENCH FAIL.*$(4)" $(BENCH_WORK)/$(1)/run.log; then \
	  echo "PASS: $(notdir $(2)) refused: $$(grep -m1 'BENCH FAIL.*$(4)' $(BENCH_WORK)/$(1)/run.log)"; \
	else \
	  tail -5 $(BENCH_WORK)/$(1)/run.log; \
	  echo "FAIL: test=$(3) passed $(2), log in $(BENCH_WORK)/$(1)/run.log"; \
	  exit 1; \
	fi
endef

# Remove the rule behind each protocol model counterexample in a copy of the RTL and expect its run to fail
test-model-cases: test-stale-tag-check test-early-victim-check test-starved-entry-check

test-stale-tag-check:
	$(call expect_bench_fail,stale_tag_case,tests/cases/insert_ready_pending.patch,stale_tag,op 14 issued before the new T_1)

test-early-victim-check:
	$(call expect_bench_fail,early_victim_case,tests/cases/breaker_ignores_ready.patch,early_victim,given up with a clear tag)

test-starved-entry-check:
	$(call expect_bench_fail,starved_entry_case,tests/cases/arbiter_ignores_ready_banks.patch,starved_entry,oldest ready entry .* waited .* limit)

# Scan only the first sixteen pool entries in a copy of the RTL and expect the arith8 run to fail
test-pool-scan-check:
	$(call expect_bench_fail,pool_scan_case,tests/cases/pool_scan_low_index.patch,arith8,error bit 0. expected 1)

# Build and run the datapath unit testbench
DATAPATH_FILES := rtl/cps_pkg.sv rtl/cps_datapath.sv rtl/cps_issue.sv rtl/cps_bank.sv rtl/cps_xbar.sv rtl/cps_lane.sv \
  rtl/cps_return.sv rtl/cps_hbm.sv rtl/cps_clock_gate.sv rtl/cps_sram_256x256.sv rtl/cps_sram_256x64.sv \
  rtl/cps_sram_128x64.sv rtl/macros/*.sv tb/models/ICGx1_ASAP7_75t_L.sv

unit-datapath:
	@mkdir -p $(BENCH_WORK)/unit
	@echo "Building tb/unit/cps_datapath_tb.sv, log in $(BENCH_WORK)/unit/datapath_build.log"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -O1 -j 4 \
	  --top-module cps_datapath_tb -Irtl --Mdir $(BENCH_WORK)/unit/datapath $(DATAPATH_FILES) tb/unit/cps_datapath_tb.sv \
	  > $(BENCH_WORK)/unit/datapath_build.log 2>&1
	@echo "Running the datapath unit testbench"
	@$(BENCH_WORK)/unit/datapath/Vcps_datapath_tb | tee $(BENCH_WORK)/unit/datapath_run.log | grep -v '^- '
	@grep -q '^UNIT PASS' $(BENCH_WORK)/unit/datapath_run.log

# Prove that a return grant from the grant register names an even slot
formal-return-slot:
	@mkdir -p $(BENCH_WORK)
	@echo "Proving tests/formal/return_slot_even.sby with smtbmc z3, log in $(BENCH_WORK)/return_slot_even"
	sby -f tests/formal/return_slot_even.sby -d $(BENCH_WORK)/return_slot_even > $(BENCH_WORK)/return_slot_even.log 2>&1; \
	status=$$?; tail -3 $(BENCH_WORK)/return_slot_even.log; exit $$status

# Bound the backlog occupancy of every command expansion
backlog-peak:
	python3 tb/backlog_peak.py
