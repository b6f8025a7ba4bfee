#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail
cd "$(dirname "$0")/../.."
work=${SCAN_WORK:-build/checks/scan_shift}
here=scripts/scan_shift
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"
status=0

# Write the netlist and the chain table from the database
echo "Step 1: netlist and chain wiring"
if ! SCAN_WORK=$work openroad -no_init -no_splash -exit $here/chains.tcl 2>&1 | tee "$work/chains.log"; then
  if [[ ! -s $work/netlist.v || ! -s $work/chains.svh ]]; then
    echo "FAIL: no netlist or chain table, see $work/chains.log"
    exit 1
  fi
  status=1
fi

# Build cell models from the kit's Liberty
# Yosys leaves out the clock gate, whose latch has no function, so its model is written by hand. The SRAMs are
# empty stubs, since the shift path never passes through them.
echo "Step 2: cell models"
mkdir -p "$work/libs"
read_libs=""
for vt in L R SL; do
  for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
    zcat "$libs/asap7sc7p5t_${group%_*}_${vt}VT_TT_nldm_${group#*_}.lib.gz" > "$work/libs/${group%_*}_$vt.lib" || exit 1
    read_libs+="read_liberty -ignore_miss_func $work/libs/${group%_*}_$vt.lib; "
  done
  read_libs+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib; "
done
for macro in fakeram7_256x256 fakeram_256x64 fakeram7_128x64; do
  read_libs+="read_liberty -lib $libs/$macro.lib; "
done
yosys -q -l "$work/models.log" -p "$read_libs write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/macros.v" || { echo "FAIL: yosys could not read the kit's Liberty"; exit 1; }
: > "$work/clock_gates.v"
for gate in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$work/netlist.v" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" $here/clock_gate.v >> "$work/clock_gates.v"
done
echo "Models: $(grep -c '^module' "$work/cells.v") cells from Liberty, $(grep -c '^module' "$work/clock_gates.v") clock gates, $(grep -c '^module' "$work/macros.v") SRAM stubs"

# Compile the netlist with the testbench
echo "Step 3: Verilator build"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING --x-assign fast --x-initial fast \
  --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -j 0 --build-jobs 0 \
  $here/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" "$work/macros.v" > "$work/build.log" 2>&1
if [[ $? -ne 0 || ! -x $work/obj/Vscan_shift_tb ]]; then
  tail -20 "$work/build.log"
  echo "FAIL: Verilator build failed, see $work/build.log"
  exit 1
fi
echo "Built in $(( $(date +%s) - start )) s"

# Shift patterns through every chain
echo "Step 4: shift"
"$work/obj/Vscan_shift_tb" 2>&1 | tee "$work/shift.log"
if [[ ${PIPESTATUS[0]} -ne 0 ]] || ! grep -q "^Scan shift passed" "$work/shift.log"; then
  status=1
fi

if [[ $status -ne 0 ]]; then
  echo "Scan shift check FAILED"
  exit 1
fi
echo "Scan shift check passed"
