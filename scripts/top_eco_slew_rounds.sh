#!/usr/bin/env bash
# ECO slew rounds on the routed top, each against the parasitics that sign-off extracts from its base
#
# Each round asks sign-off's electrical check about its base. If it passes, that base is the top that the
# rest of the flow reads, and its name goes to build/shortwing_pxa/eco_slew_variant. Otherwise the ECO's slew
# step (make top-eco-slew) writes the next variant from it against the extracted parasitics. A base that still
# fails after the last round, or a check that does not run, stops the script with an error.
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/shortwing_pxa/results/asap7/shortwing_pxa
jobs=${SIGNOFF_JOBS:-8}
margin=${ECO_SLEW_MARGIN:-30}
base=base

electrical_status() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["electrical"]["status"])' "$1"
}

for variant in ${ECO_SLEW_VARIANTS:-eco_slew eco_slew2 eco_slew3} last; do
  out=build/signoff/eco_slew_base_$base
  echo "eco slew rounds: electrical on $base"
  signoff run signoff/shortwing_pxa.toml --only electrical -D top_results=$results/$base --out $out -j "$jobs" \
    > "$out.log" 2>&1 || true
  grep -E '^(PASS|FAIL|ERROR) +electrical' -A 3 "$out.log" || true
  status=$(electrical_status "$out/report.json")
  if [ "$status" = pass ]; then
    echo "$base" > build/shortwing_pxa/eco_slew_variant
    echo "eco slew rounds: $base passes electrical"
    exit 0
  fi
  if [ "$status" != fail ]; then
    echo "eco slew rounds: electrical on $base ended '$status' (log: $out.log)"
    exit 1
  fi
  if [ "$variant" = last ]; then
    echo "eco slew rounds: $base still fails electrical after the last round"
    exit 1
  fi
  make --no-print-directory top-eco-slew TOP_ECO_SLEW_BASE=$results/$base/6_final.odb TOP_ECO_SLEW_VARIANT=$variant \
    ECO_SPEF_DIR=$out/parasitics ECO_SLEW_MARGIN="$margin"
  base=$variant
done
