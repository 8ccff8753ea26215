#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
start=$(date +%s)

# Run one step and count it
step() {
  local name=$1
  shift
  local began=$(date +%s)
  echo "check: $name started"
  if "$@"; then
    passed=$((passed + 1))
    echo "check: $name passed in $(( $(date +%s) - began )) s"
    return 0
  fi
  failed=$((failed + 1))
  echo "check: $name FAILED after $(( $(date +%s) - began )) s"
  return 1
}

# Count a step whose inputs failed
skip() {
  failed=$((failed + 1))
  echo "check: $1 not run, since an earlier step failed"
}

step "installed tools" make -s check-tools || exit 1

step "sign-off lock, design, bench, mutants and coverage" signoff run signoff/llc_subbank.toml --only lock,design,bench,mutants,coverage --out build/signoff/front

step "unit benches" make unit
step "four-state reset check" make reset-check reset-check-selftest

if step "flow through placement" make synth synth-units floorplan place; then
  step "early sign-off on the placed DEF" make early
  step "floorplan check" make check-floorplan check-floorplan-selftest
  step "equivalence of the placed netlist" make equiv
  step "scan shift of the placed netlist" make scan-check scan-check-selftest NETLIST=build/place/4_place.v
  if step "flow through routing and the timing ECO" make cts groute route eco; then
    step "routed design check" make check-routed check-routed-selftest
    step "hand-off views and pin order" make -j 2 final views check-pin-order check-pin-order-selftest
  else
    skip "routed design check"
    skip "hand-off views and pin order"
  fi
else
  skip "early sign-off on the placed DEF"
  skip "floorplan check"
  skip "equivalence of the placed netlist"
  skip "scan shift of the placed netlist"
  skip "flow through routing and the timing ECO"
  skip "routed design check"
  skip "hand-off views and pin order"
fi

echo "check: $(( $(date +%s) - start )) s in all, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
