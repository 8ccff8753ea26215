#!/usr/bin/env bash
# Layout figures run

set -u
if [ $# -ne 2 ]; then
  echo "layout figures: FAIL, usage: $0 DEF OUTPUT_DIR"
  exit 1
fi
def=$1
out=$2
threads=${LAYOUT_CHECKS_THREADS:-3}
name=$(basename "$def" .def)
log=$out/$name.log
report=$out/$name.txt

# Check the inputs
command -v openroad > /dev/null || { echo "layout figures: FAIL, openroad is not installed"; exit 1; }
for variable in TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES FAST_LIB_FILES MACRO_LIBS PLATFORM_DIR; do
  if [ -z "${!variable:-}" ]; then
    echo "layout figures: FAIL, $variable is not set"
    exit 1
  fi
done
for file in $TECH_LEF $SC_LEFS $MACRO_LEFS $LIB_FILES $FAST_LIB_FILES $MACRO_LIBS; do
  [ -f "$file" ] || { echo "layout figures: FAIL, $file is missing"; exit 1; }
done

# Run plain openroad and show its progress
mkdir -p "$out"
rm -f "$report"
: > "$log"
echo "layout figures: $def on $threads threads, log in $log"
start=$(date +%s)
FIGURES_DEF=$def FIGURES_REPORT=$report FIGURES_SDC=${FIGURES_SDC:-constraints/func.sdc} FIGURES_SPEF=$out/$name.spef \
  openroad -no_init -threads "$threads" -exit scripts/layout_figures.tcl > "$log" 2>&1 &
runner=$!
tail -n +1 -f "$log" --pid=$runner | grep --line-buffered "^layout figures:"
wait $runner
status=$?
elapsed=$(( $(date +%s) - start ))

# Judge the run
if [ $status -ne 0 ] || ! grep -Eq "^layout figures: +[0-9]+ s, every bar met$" "$log" || [ ! -s "$report" ]; then
  grep -m 3 "^\[ERROR\|^Error" "$log"
  echo "layout figures: FAIL (exit $status) after $elapsed s, see $log"
  exit 1
fi
echo "layout figures: PASS after $elapsed s"
