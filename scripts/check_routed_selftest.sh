#!/usr/bin/env bash
# Routed check self-test

set -u
out=${1:-build/route/selftest}
mkdir -p "$out"
failed=0

# Write a stage log
# The lines follow flow/eco_kit.tcl and flow/routed_finish.tcl, with a reading before the repair that the check must
# leave out.
write_log() {
  local file=$1
  local kit_setup=$2
  local kit_hold=$3
  local setup=$4
  local hold=$5
  cat > "$file" <<EOF
Kit parasitics: routed design
worst slack max -40.00
worst slack min -25.00
tns max -900.00
Kit parasitics: after repair
worst slack max $kit_setup
worst slack min $kit_hold
tns max 0.00
Antenna violations: 0
Wiring faults: 0
Stage check: 46 macros fixed inside the core, apart
Stage check: every endpoint is timed
worst slack max $setup
worst slack min $hold
tns max 0.00
EOF
}

# Run the check and compare its verdict
expect() {
  local verdict=$1
  local name=$2
  local log=$3
  local drc=$4
  local pending=$5
  local reason=${6:-}
  echo "check-routed-selftest: $name"
  scripts/check_routed.sh "$log" "$drc" "$pending" > "$out/$name.txt"
  local status=$?
  sed 's/^/  /' "$out/$name.txt"
  if [ "$verdict" = pass ] && [ $status -ne 0 ]; then
    echo "check-routed-selftest: the check failed $name, which should pass"
    failed=$((failed + 1))
  elif [ "$verdict" = fail ] && [ $status -eq 0 ]; then
    echo "check-routed-selftest: the check passed $name, which should fail"
    failed=$((failed + 1))
  elif [ -n "$reason" ] && ! grep -q "$reason" "$out/$name.txt"; then
    echo "check-routed-selftest: the check failed $name without the line '$reason'"
    failed=$((failed + 1))
  fi
}

# Make the inputs
# The pending lists are the committed one, one whose router_slack row sets a bar of -10.14 ps, and one whose row
# gives no figure.
clean_drc=$out/clean_drc.rpt
: > "$clean_drc"
printf "violation type: Short\n  srcs: net1 net2\n" > "$out/short_drc.rpt"
grep -v "^router_slack " signoff/pending > "$out/other_rows"
{ cat "$out/other_rows"; echo "router_slack               the routed check fails a setup reading worse than -10.14 ps"; } > "$out/bar_pending"
{ cat "$out/other_rows"; echo "router_slack               the router reads negative setup"; } > "$out/vague_pending"
write_log "$out/good.log" 3.00 4.00 2.50 5.00
write_log "$out/at_bar.log" -7.33 4.63 -10.14 5.35
write_log "$out/setup_180.log" 3.00 4.00 -180.5 5.00
write_log "$out/setup_kit.log" -10.15 4.00 2.50 5.00
write_log "$out/setup_router.log" -7.33 4.00 -10.15 5.00
write_log "$out/hold_60.log" 3.00 4.00 2.50 -60.2
write_log "$out/hold_kit.log" 3.00 -0.01 2.50 5.00
sed '/^worst slack min/d' "$out/good.log" > "$out/no_hold.log"
sed 's/^worst slack max 2.50$/worst slack max INF/' "$out/good.log" > "$out/unparsed.log"

# Good inputs pass
expect pass good "$out/good.log" "$clean_drc" signoff/pending
expect pass at_bar "$out/at_bar.log" "$clean_drc" "$out/bar_pending"

# Setup worse than the row fails
expect fail setup_180 "$out/setup_180.log" "$clean_drc" signoff/pending "setup slack -180.5 ps is worse"
expect fail setup_kit "$out/setup_kit.log" "$clean_drc" "$out/bar_pending" "setup slack -10.15 ps is worse"
expect fail setup_router "$out/setup_router.log" "$clean_drc" "$out/bar_pending" "setup slack -10.15 ps is worse"
expect fail setup_no_row "$out/at_bar.log" "$clean_drc" "$out/other_rows" "setup slack -10.14 ps is worse than the bar of 0 ps"
expect fail vague_row "$out/good.log" "$clean_drc" "$out/vague_pending" "gives no figure"

# Negative hold fails
expect fail hold_60 "$out/hold_60.log" "$clean_drc" signoff/pending "hold slack -60.2 ps is negative"
expect fail hold_kit "$out/hold_kit.log" "$clean_drc" signoff/pending "hold slack -0.01 ps is negative"

# A missing or unread reading fails
expect fail no_hold "$out/no_hold.log" "$clean_drc" signoff/pending "expected two setup and two hold readings"
expect fail unparsed "$out/unparsed.log" "$clean_drc" signoff/pending "expected two setup and two hold readings"

# A rule violation fails
expect fail short "$out/good.log" "$out/short_drc.rpt" signoff/pending "1 router rule violations"

if [ $failed -ne 0 ]; then
  echo "check-routed-selftest: FAIL, $failed cases gave the wrong verdict"
  exit 1
fi
echo "check-routed-selftest: PASS, the good inputs passed and every bad one failed"
