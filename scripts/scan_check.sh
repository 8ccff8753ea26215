#!/usr/bin/env bash
# Scan shift check of a gate netlist

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scan_check.sh NETLIST CHAIN_REPORT OUT_DIR"
netlist=${1:?$usage}
report=${2:?$usage}
out=${3:?$usage}
models=${SIM_MODELS:?SIM_MODELS lists the bench package and the SRAM and clock gate models}
cells=${CELL_MODELS:?CELL_MODELS lists the cell model files}
bench=tb/scan_check_tb.sv
chains=16

# Find every input
for file in "$netlist" "$report" $models $cells $bench; do
  if [ ! -s "$file" ]; then
    echo "scan check: FAIL, missing $file"
    exit 1
  fi
done

# Read the chain lengths from the flow's chain report
# Chains 0 to 14 shift on clk and chain 15 on axi_clk, as the specification's scan rows say.
lengths=$(awk -v chains=$chains '
  NR == 1 { next }
  NF == 0 { next }
  $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0; bad = 1; next }
  {
    expected_clock = ($1 == chains - 1) ? "axi_clk" : "clk"
    if ($1 != seen || $2 != expected_clock) { print "chain " $1 " on " $2 " at line " NR ", expected chain " seen " on " expected_clock; bad = 1 }
    printf "+length%d=%d\n", $1, $3
    total += $3
    seen++
  }
  END {
    if (seen != chains) { print "found " seen " chains, expected " chains; bad = 1 }
    print "total=" total
    exit bad
  }' "$report")
if [ $? -ne 0 ]; then
  echo "$lengths" | grep -v "^+length\|^total=" | sed 's/^/scan check: /'
  echo "scan check: FAIL, chain report $report not as expected"
  exit 1
fi
total=${lengths##*total=}
plusargs=$(echo "$lengths" | grep "^+length" | tr '\n' ' ')

# Compare the chained flip-flops with the scan flip-flops of the netlist
flops=$(grep -c "^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]* " "$netlist")
echo "scan check: $netlist has $flops scan flip-flops, the chain report $report lists $total"
if [ "$flops" -ne "$total" ]; then
  echo "scan check: FAIL, the chains do not hold every scan flip-flop"
  exit 1
fi

# Shift a pattern through every chain
if ! scripts/four_state_run.sh "scan check" "$out/scan_check.log" -- \
    $cells "$netlist" $models $bench ${FOUR_STATE_TOP:?FOUR_STATE_TOP gives the option that names the top} scan_check_tb $plusargs; then
  echo "scan check: FAIL on $netlist"
  exit 1
fi
echo "scan check: PASS on $netlist"
