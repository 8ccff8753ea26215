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

# Negative slack needs its pending row
setup=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9][0-9.]*\)$/\1/p' "$log" | tail -n 1)
hold=$(sed -n 's/^worst slack min \(-\{0,1\}[0-9][0-9.]*\)$/\1/p' "$log" | tail -n 1)
if [ -z "$setup" ] || [ -z "$hold" ]; then
  fault "no worst setup or hold slack in $log"
else
  echo "routed check: worst setup slack $setup ps, worst hold slack $hold ps"
  for slack in "$setup" "$hold"; do
    case $slack in
      -*)
        grep -q "^router_slack " "$pending" || fault "slack $slack ps is negative and $pending has no router_slack row"
        ;;
    esac
  done
fi

if [ $faults -ne 0 ]; then
  echo "routed check: FAIL, $faults faults"
  exit 1
fi
echo "routed check: PASS"
