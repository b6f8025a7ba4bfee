#!/usr/bin/env bash
# Doradito-CPS hand-off view read-back
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/doradito_cps}
export VIEW_DIR=${VIEW_DIR:-$build/views}
logs=$build/logs
mkdir -p "$logs"
openroad="openroad -no_init -no_splash -exit -threads ${VIEW_THREADS:-4}"
design=doradito_cps
failed=()

# Warnings that a correct view still gives
# The kit's Liberty files put timing groups on output pins (1212), the divider of axi_clk sits outside the macro
# (1062), and the SRAM Liberty files have no supply pins for the power netlist to connect (201).
expected='STA-1212|Warning 1212|STA-1062|Warning 1062|Warning 201: .*u_macro +port V(DD|SS) not found|ODB-0394|ODB-0227'

# Run one read-back, which fails on its own exit status or on any other warning or error
read_back() {
  local name=$1
  shift
  local log=$logs/views_$name.log
  echo "views: reading back $name"
  if ! env "$@" > "$log" 2>&1; then
    grep -E "FAIL|Error|ERROR" "$log" | head -20
    echo "views: $name FAILED, log in $log"
    failed+=("$name")
    return
  fi
  local others
  others=$(grep -iE "warn|error" "$log" | grep -vE "$expected")
  if [ -n "$others" ]; then
    echo "$others" | head -20
    echo "views: $name FAILED on unexpected warnings, log in $log"
    failed+=("$name")
    return
  fi
  grep -E "^views:|^PASS" "$log"
}

# Check that every view is there
for view in $design.lef $design.gds ${design}_slow.lib ${design}_slow_early.lib ${design}_fast.lib ${design}_fast_early.lib \
  $design.v ${design}_power.v ${design}_slow.spef ${design}_fast.spef ${design}_func.sdc ${design}_shift.sdc; do
  if [ ! -s "$VIEW_DIR/$view" ]; then
    echo "views: $VIEW_DIR/$view is missing or empty"
    failed+=("$view")
  fi
done

# Time the netlist flat from its parasitics under each mode's constraints
read_back flat_func_slow VIEW_CORNER=slow VIEW_SPEF=1 VIEW_SDC=$VIEW_DIR/${design}_func.sdc sta -no_init -no_splash -exit scripts/check_views_flat.tcl
read_back flat_func_fast VIEW_CORNER=fast VIEW_SPEF=1 VIEW_SDC=$VIEW_DIR/${design}_func.sdc sta -no_init -no_splash -exit scripts/check_views_flat.tcl
read_back flat_shift_slow VIEW_CORNER=slow VIEW_SPEF=1 VIEW_SDC=$VIEW_DIR/${design}_shift.sdc sta -no_init -no_splash -exit scripts/check_views_flat.tcl

# Link the power netlist
read_back power_netlist VIEW_CORNER=slow VIEW_NETLIST=$VIEW_DIR/${design}_power.v sta -no_init -no_splash -exit scripts/check_views_flat.tcl

# Measure the sampled ports flat at each corner
# Figures left from an earlier read-back are removed first, so that the comparison never uses them.
for corner in slow fast; do
  rm -f "$build/views_flat_$corner.txt"
  read_back flat_ports_$corner VIEW_CORNER=$corner VIEW_SPEF=1 VIEW_FIGURES=$build/views_flat_$corner.txt \
    sta -no_init -no_splash -exit scripts/check_views_flat.tcl
done

# Read the abstract and the timing models, and compare the models with flat timing
read_back abstract_models QT_QPA_PLATFORM=offscreen $openroad scripts/check_views.tcl

# Find every pin of the abstract in the stream
read_back stream klayout -zz -rd gds=$VIEW_DIR/$design.gds -rd lef=$VIEW_DIR/$design.lef -r scripts/check_views_gds.py

if [ ${#failed[@]} -gt 0 ]; then
  echo "views: FAIL: ${failed[*]}"
  exit 1
fi
echo "views: PASS: every view read back"
