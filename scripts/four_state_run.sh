#!/usr/bin/env bash
# One four-state simulation run

set -uo pipefail

usage="usage: four_state_run.sh LABEL LOG -- SIMULATOR_ARGUMENTS"
label=${1:?$usage}
log=${2:?$usage}
shift 2
if [ "${1:-}" != "--" ]; then
  echo "$usage"
  exit 2
fi
shift

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "$label: FAIL, FOUR_STATE_SIM does not name the four-state simulator"
  exit 1
fi

# Show the bench's own lines as they come, and keep the whole output in the log
# The bench prints "LABEL: PASS" as its verdict; an exit status other than zero or a missing verdict fails.
mkdir -p "$(dirname "$log")"
echo "$FOUR_STATE_SIM $*" > "$log.cmd"
$FOUR_STATE_SIM "$@" 2>&1 | tee "$log" | grep --line-buffered "^$label"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^$label.*: PASS" "$log" || grep -q "^$label.*FAIL" "$log"; then
  echo "$label: run FAILED (exit status $status), log in $log"
  grep -v "^$label" "$log" | tail -n 15
  exit 1
fi
exit 0
