#!/bin/sh
# ============================================================================
# check_bench_figures.sh : bench throughput and hit latency
# ============================================================================
# usage: check_bench_figures.sh [WORKLOAD_LOG | REPORT_JSON] [FOLDER]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source=${1:-$root/build/tb/test=workload.log}
folder=${2:-$root/build/own/bench_figures}

mkdir -p "$folder"
command -v tclsh > /dev/null || { echo "ERROR  input  tclsh is not on PATH"; exit 2; }
tclsh "$here/bench_figures.tcl" "$source" "$root/signoff/oeiras_iommu.limits.toml" \
  "$root/build/tb/obj/oeiras_iommu_tb" > "$folder/figures.log" 2>&1
grep -E '^figures from' "$folder/figures.log"
exec "$here/verdict.tcl" check_bench_figures "$folder/figures.log"
