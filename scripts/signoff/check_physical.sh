#!/bin/sh
# ============================================================================
# check_physical.sh : utilization, SLVT share and clock balance
# ============================================================================
# usage: check_physical.sh [DATABASE] [FOLDER]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=$root/build/flow/results/asap7/oeiras_iommu/base
database=${1:-}
folder=${2:-$root/build/own/physical}
if [ -z "$database" ]; then
  database=$results/6_final.odb
  [ -r "$database" ] || database=$results/4_cts.odb
fi

mkdir -p "$folder"
echo "database $database"
if [ ! -r "$database" ]; then
  echo "ERROR  input  cannot read $database"
  exit 2
fi
command -v openroad > /dev/null || { echo "ERROR  input  openroad is not on PATH"; exit 2; }

# Area figures, then clocks one corner a session, so that each arrival is
# that corner's alone
: > "$folder/figures.log"
for corner in "" slow fast; do
  PHYSICAL_DB=$database PHYSICAL_CORNER=$corner PHYSICAL_OUT=$folder \
    timeout 1800 openroad -no_init -no_splash -threads 4 -exit "$here/physical_figures.tcl" \
    > "$folder/session_${corner:-area}.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR|INFO) |corner, parasitics' "$folder/session_${corner:-area}.log" >> "$folder/figures.log"
  if [ $status -ne 0 ]; then
    grep -q '^ERROR ' "$folder/session_${corner:-area}.log" \
      || echo "ERROR  session_${corner:-area}  openroad stopped with status $status (see $folder/session_${corner:-area}.log)" >> "$folder/figures.log"
  fi
done
for item in utilization slvt_share balance_slow balance_fast; do
  grep -q -E "^(PASS|FAIL|ERROR) +$item " "$folder/figures.log" \
    || echo "ERROR  $item  no figure was written" >> "$folder/figures.log"
done
grep -E 'corner, parasitics' "$folder/figures.log"
exec "$here/verdict.tcl" check_physical "$folder/figures.log"
