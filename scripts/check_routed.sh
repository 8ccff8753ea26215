#!/usr/bin/env bash
# Routed design check

set -u
if [ $# -ne 3 ]; then
  echo "routed check: FAIL, usage: $0 STAGE_LOG DRC_REPORT PENDING"
  exit 1
fi
log=$1
drc=$2
pending=$3
faults=0

# Report one fault
fault() {
  echo "routed check: $1"
  faults=$((faults + 1))
}

# Check the inputs
for file in "$log" "$drc" "$pending"; do
  [ -f "$file" ] || { echo "routed check: FAIL, $file is missing"; exit 1; }
done

# Stage checks of the routed design
# The stage script stops on an illegal macro, a supply net in pieces or an untimed endpoint; these lines show that it got past them.
grep -q "^Stage check: 46 macros fixed inside the core, apart$" "$log" || fault "the macro check did not pass in $log"
grep -q "^Stage check: every endpoint is timed$" "$log" || fault "the endpoint check did not pass in $log"
opens=$(sed -n 's/^Wiring faults: \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
if [ -z "$opens" ]; then
  fault "no wiring fault count in $log"
elif [ "$opens" -ne 0 ]; then
  fault "$opens opens or dead ends in the wiring"
fi
echo "routed check: wiring faults ${opens:-unknown}"

# Rule violations that the router's last check found
violations=$(grep -c "violation type" "$drc")
[ "$violations" -eq 0 ] || fault "$violations router rule violations in $drc"
echo "routed check: router rule violations $violations"

# Take the setup bar from the router_slack row
# The row's reason states the bar as "fails a setup reading worse than X ps". A row without that figure fails the
# check, so that a reworded row can never pass a reading that it no longer bounds.
rows=$(grep -c "^router_slack " "$pending")
setup_bar=0
if [ "$rows" -gt 1 ]; then
  fault "$pending has $rows router_slack rows"
elif [ "$rows" -eq 1 ]; then
  setup_bar=$(sed -n 's/^router_slack .*fails a setup reading worse than \(-\{0,1\}[0-9][0-9]*\(\.[0-9][0-9]*\)\{0,1\}\) ps.*$/\1/p' "$pending")
  if [ -z "$setup_bar" ]; then
    fault "the router_slack row in $pending gives no figure as 'fails a setup reading worse than X ps'"
    setup_bar=0
  else
    echo "routed check: setup bar $setup_bar ps from the router_slack row"
  fi
else
  echo "routed check: no router_slack row, so the setup bar is 0 ps"
fi

# Read the slack of the repaired design
# The stage log times the repaired design twice, on the kit's parasitics after the line "Kit parasitics: after repair"
# and then on the router's own extraction in the stage report. Each gives one "worst slack max" (setup) and one
# "worst slack min" (hold) line. Readings before the repair are left out because hold is repaired in this stage.
readings=$(sed -n '/^Kit parasitics: after repair$/,$p' "$log" | grep "^worst slack m")
setups=$(echo "$readings" | sed -n 's/^worst slack max \(-\{0,1\}[0-9][0-9]*\(\.[0-9][0-9]*\)\{0,1\}\)$/\1/p')
holds=$(echo "$readings" | sed -n 's/^worst slack min \(-\{0,1\}[0-9][0-9]*\(\.[0-9][0-9]*\)\{0,1\}\)$/\1/p')
read_lines=$(echo "$readings" | grep -c "^worst slack m")
parsed=$(printf '%s\n%s\n' "$setups" "$holds" | grep -c "[0-9]")
if [ "$read_lines" -ne 4 ] || [ "$parsed" -ne 4 ]; then
  fault "expected two setup and two hold readings after the repair in $log, found $read_lines lines and parsed $parsed"
fi

# Compare setup with the bar
for slack in $setups; do
  if awk -v slack="$slack" -v bar="$setup_bar" 'BEGIN { exit !(slack < bar) }'; then
    fault "setup slack $slack ps is worse than the bar of $setup_bar ps"
  fi
done

# Fail on any negative hold
# No pending row lists a hold miss of the routed design.
for slack in $holds; do
  if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
    fault "hold slack $slack ps is negative and no pending row lists a hold miss"
  fi
done
echo "routed check: setup slack" $setups "ps, hold slack" $holds "ps (kit's parasitics, then the router's extraction)"

if [ $faults -ne 0 ]; then
  echo "routed check: FAIL, $faults faults"
  exit 1
fi
echo "routed check: PASS"
