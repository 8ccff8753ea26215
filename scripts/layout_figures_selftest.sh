#!/usr/bin/env bash
# Layout figures self-test

set -u
def=${1:-}
out=${2:-build/layout_checks/selftest}
if [ ! -s "$def" ]; then
  echo "layout-figures-selftest: FAIL, the DEF '$def' is missing or empty"
  exit 1
fi
mkdir -p "$out"
failed=0

# Expect a failure on a broken copy
expect_failure() {
  local copy=$1
  local reason=$2
  local log=$out/$(basename "$copy" .def).check.log
  echo "layout-figures-selftest: running the figures on $copy"
  scripts/layout_figures.sh "$copy" "$out" > "$log" 2>&1
  local status=$?
  grep "FAIL" "$log" | head -n 3
  if [ $status -eq 0 ]; then
    echo "layout-figures-selftest: the figures passed $copy"
    failed=$((failed + 1))
  elif ! grep -Eq "$reason" "$log"; then
    echo "layout-figures-selftest: the figures failed on $copy without the line '$reason'"
    failed=$((failed + 1))
  else
    echo "layout-figures-selftest: the figures failed on $copy as expected"
  fi
}

# Cut the DEF short
truncated=$out/truncated.def
head -c $(( $(stat -c %s "$def") / 20 )) "$def" > "$truncated"
expect_failure "$truncated" "ends before END DESIGN"

# Swap 40% of the logic to SLVT
# The run must fail on the bar after making its clock figures, not on the way there.
slvt=$out/slvt_40.def
python3 scripts/swap_to_slvt.py "$def" "$slvt" 0.40 || { echo "layout-figures-selftest: FAIL, the SLVT copy was not made"; exit 1; }
expect_failure "$slvt" "FAIL, SLVT share 40\.0% is over 32%"
if ! grep -Eq "clk at the slow corner: .* skew" "$out/slvt_40.check.log"; then
  echo "layout-figures-selftest: the SLVT copy failed before its clock figures were made"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "layout-figures-selftest: FAIL, $failed of the expected failures did not show"
  exit 1
fi
echo "layout-figures-selftest: PASS, the figures failed on the cut DEF and on the one with 40% SLVT"
