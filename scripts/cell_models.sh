#!/usr/bin/env bash
# Cell models for gate simulation

set -euo pipefail

kit=${1:?usage: cell_models.sh KIT_MODEL_DIR OUT_DIR}
out=${2:?usage: cell_models.sh KIT_MODEL_DIR OUT_DIR}
groups="AO INVBUF OA SEQ SIMPLE"

# Find the kit's RVT models
sources=()
for group in $groups; do
  file=$(ls "$kit"/asap7sc7p5t_"${group}"_RVT_*.v 2> /dev/null | head -n 1 || true)
  if [ -z "$file" ]; then
    echo "cell models: FAIL, no $group models in $kit"
    exit 1
  fi
  sources+=("$file")
done
if [ ! -f "$kit/empty.v" ]; then
  echo "cell models: FAIL, no $kit/empty.v"
  exit 1
fi
sources+=("$kit/empty.v")

# Write one file for each threshold flavour
# The kit models only RVT, and the LVT and SLVT cells have the same functions under other names. The
# UDPs stand behind include guards, so the three files can be read together. The bench's own model
# replaces the RVT clock gate.
mkdir -p "$out"
for flavour in R L SL; do
  cat "${sources[@]}" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
    | awk -v skip="ICGx1_ASAP7_75t_R" '
        $1 == "module" && ($2 == skip || index($2, skip "(") == 1) { dropping = 1 }
        !dropping { print }
        dropping && /^endmodule/ { dropping = 0 }' \
    > "$out/cells_${flavour}.v"
  count=$(grep -c "^module" "$out/cells_${flavour}.v")
  echo "cell models: $count cells of flavour $flavour in $out/cells_${flavour}.v"
done
