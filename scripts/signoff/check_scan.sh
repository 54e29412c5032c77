#!/bin/sh
# ============================================================================
# check_scan.sh : scan shift simulation through every chain
# ============================================================================
# usage: check_scan.sh [DATABASE] [FOLDER]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=$root/build/flow/results/asap7/oeiras_iommu/base
database=${1:-}
folder=${2:-$root/build/own/scan}
if [ -z "$database" ]; then
  database=$results/6_final.odb
  [ -r "$database" ] || database=$results/3_place.odb
fi

start=$(date +%s)
echo "database $database"
"$here/sim_prepare.sh" "$database" "$folder" || exit 2

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------
# Bench and gate simulation share the project's SRAM and clock-gate models.
iverilog -g2012 -o "$folder/scan.vvp" -s scan_shift_tb -I "$folder" \
  "$here/scan_shift_tb.sv" "$folder/netlist.v" "$folder/cells.v" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_64x256.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" > "$folder/compile.log" 2>&1
if [ $? -ne 0 ]; then
  tail -10 "$folder/compile.log"
  echo "ERROR  compile  the netlist did not compile (see $folder/compile.log)"
  exit 2
fi

timeout 3600 vvp -n "$folder/scan.vvp" > "$folder/scan.log" 2>&1
status=$?
grep -E '^[0-9]+ shift cycles' "$folder/scan.log"
echo "simulation and preparation took $(( $(date +%s) - start )) s"

if [ $status -ne 0 ] || ! grep -q -E '^SCAN (PASS|FAIL)$' "$folder/scan.log"; then
  tail -5 "$folder/scan.log"
  echo "ERROR  simulation  vvp stopped with status $status before its verdict (see $folder/scan.log)"
  exit 2
fi
exec "$here/verdict.tcl" check_scan "$folder/scan.log"
