#!/bin/sh
# Arrival tables of scripts/input_budgets.tcl for one layout folder: the flat top and
# each partition alone, in both modes and at both corners, four sessions at a time.
# Usage: input_budget_tables.sh LAYOUT OUT, with PNR, PNR_OPTIONS, PLATFORM_DIR and
# MACROS set. Fails when a session fails or a table is missing.
set -u
layout=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log
sessions=""
for mode in func shift; do
  for corner in fast slow; do
    for kind in flat:mcf_top partition:mcf_cache partition:mcf_filter; do
      sessions="$sessions $mode:$corner:$kind"
    done
  done
done
export layout out
echo $sessions | tr ' ' '\n' | xargs -P 4 -I{} sh -c '
  set -- $(echo {} | tr : " ")
  name=$3_$4_$1_$2
  BUILD_DIR=$layout THREADS=2 BUDGET_MODE=$1 BUDGET_CORNER=$2 BUDGET_KIND=$3 BUDGET_LEVEL=$4 \
  BUDGET_OUT=$out/$name.tsv $PNR $PNR_OPTIONS scripts/input_budgets.tcl > $out/$name.log 2>&1 \
    || { echo "FAIL arrivals $name of $layout: $out/$name.log"; exit 255; }'
status=$?
count=$(ls "$out"/*.tsv 2>/dev/null | wc -l)
if [ $status -ne 0 ] || [ "$count" -ne 12 ]; then
  echo "FAIL arrivals of $layout: $count of 12 tables"
  exit 1
fi
echo "PASS arrivals of $layout: 12 tables in $out"
