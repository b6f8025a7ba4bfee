#!/bin/sh
# Four-state output check in Icarus Verilog
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Take the clock gate from the kit model without its timing checks, which Icarus cannot read
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "four-state: clock gate model from $kit_cells"
awk '/^primitive altos_latch /,/^endprimitive/' "$kit_cells" > "$work/clock_gate.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells" \
  | awk '/specify/ { skip = 1 } !skip { print } /endspecify/ { skip = 0 }' \
  | sed 's/delayed_//g; s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$work/clock_gate.v"

# Compile the top with the SRAM models; FOUR_STATE_TOP replaces the top file
top=${FOUR_STATE_TOP:-$root/rtl/doradito_cps.sv}
sources=$(ls "$root"/rtl/*.sv | grep -v -e '/cps_pkg.sv$' -e '/doradito_cps.sv$')
echo "four-state: compiling $top"
if ! iverilog -g2012 -o "$work/sim" -s four_state_tb "$root/tests/four_state/four_state_tb.sv" \
    "$root/rtl/cps_pkg.sv" $sources "$top" "$root"/rtl/macros/*.sv "$work/clock_gate.v" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | head -40
  echo "four-state: compile failed"
  exit 1
fi

# Run and require the pass line
echo "four-state: simulating"
vvp -n "$work/sim" | tee "$work/run.log"
if grep -q '^FOUR-STATE PASS' "$work/run.log"; then
  exit 0
fi
exit 1
