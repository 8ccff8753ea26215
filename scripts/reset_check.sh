#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail
cd "$(dirname "$0")/.."

out=${RESET_CHECK_DIR:-build/verify/reset_check}
hold=${RESET_HOLD_CYCLES:-10}
rtl=${RESET_CHECK_RTL:?RESET_CHECK_RTL lists the RTL files}
models=${SIM_MODELS:?SIM_MODELS lists the bench package and the SRAM and clock gate models}
netlist=${NETLIST:-}
cells=${CELL_MODELS:-}
bench=tb/reset_check_tb.sv
scenarios="core axi both"

# Find every input before the first run
missing=0
for file in $rtl $models $bench $netlist $( [ -n "$netlist" ] && echo $cells ); do
  if [ ! -s "$file" ]; then
    echo "reset check: missing $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "reset check: FAIL, inputs missing"
  exit 1
fi

# Run each reset on the RTL and, when given, on the netlist
designs="rtl"
if [ -n "$netlist" ]; then
  designs="rtl netlist"
fi
runs=0
failed=0
for design in $designs; do
  if [ "$design" = rtl ]; then
    sources="$rtl"
  else
    sources="$cells $netlist"
  fi
  for scenario in $scenarios; do
    runs=$((runs + 1))
    echo "reset check: $design, $scenario reset, held $hold cycles"
    if ! scripts/four_state_run.sh "reset check" "$out/$design-$scenario.log" -- \
        $sources $models $bench ${FOUR_STATE_TOP:?FOUR_STATE_TOP gives the option that names the top} reset_check_tb +reset=$scenario +hold_cycles=$hold; then
      failed=$((failed + 1))
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "reset check: FAIL, $failed of $runs runs failed"
  exit 1
fi
echo "reset check: PASS, $runs runs ($designs)"
