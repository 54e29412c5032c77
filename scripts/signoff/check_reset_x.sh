#!/bin/sh
# ============================================================================
# check_reset_x.sh : four-state reset simulation of the netlist
# ============================================================================
# usage: check_reset_x.sh [DATABASE] [FOLDER]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=$root/build/flow/results/asap7/oeiras_iommu/base
database=${1:-}
folder=${2:-$root/build/own/reset_x}
if [ -z "$database" ]; then
  database=$results/6_final.odb
  [ -r "$database" ] || database=$results/3_place.odb
fi

start=$(date +%s)
echo "database $database"
"$here/sim_prepare.sh" "$database" "$folder" || exit 2

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb -I "$folder" \
  "$here/reset_x_tb.sv" "$folder/netlist.v" "$folder/cells.v" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_64x256.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" > "$folder/compile.log" 2>&1
if [ $? -ne 0 ]; then
  tail -10 "$folder/compile.log"
  echo "ERROR  compile  the netlist did not compile (see $folder/compile.log)"
  exit 2
fi

timeout 1800 vvp -n "$folder/reset_x.vvp" > "$folder/reset_x.log" 2>&1
status=$?
grep -E '^[0-9]+ control outputs watched' "$folder/reset_x.log"
echo "simulation and preparation took $(( $(date +%s) - start )) s"

if [ $status -ne 0 ] || ! grep -q -E '^RESET_X (PASS|FAIL)$' "$folder/reset_x.log"; then
  tail -5 "$folder/reset_x.log"
  echo "ERROR  simulation  vvp stopped with status $status before its verdict (see $folder/reset_x.log)"
  exit 2
fi
exec "$here/verdict.tcl" check_reset_x "$folder/reset_x.log"
