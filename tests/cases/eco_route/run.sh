#!/bin/sh
# ============================================================================
# run.sh : window crop of the changed-net route against a cut pin
# ============================================================================
# usage: run.sh [ROUTE_FOLDER] [WORK]
# ROUTE_FOLDER is the eco_route folder of a routed repair, which holds the
# placed repair and the last scratch route's nets and windows.
set -u
cd "$(dirname "$0")/../../.."

route=${1:-build/flow/results/asap7/oeiras_iommu/eco/eco_route}
work=${2:-build/eco_route_faults}
cases=tests/cases/eco_route
mkdir -p "$work"
for file in eco_placed.odb nets.txt windows.txt; do
  if [ ! -r "$route/$file" ]; then
    echo "FAIL  $route/$file is missing"
    exit 2
  fi
done
export ECO_ROUTE_DB=$route/eco_placed.odb
export ECO_ROUTE_NETS=$route/nets.txt
status=0

# Clean windows
ECO_ROUTE_WINDOWS=$route/windows.txt ECO_ROUTE_DEF=$work/clean.def \
  openroad -no_init -no_splash -threads 1 -exit flow/eco_route_window.tcl > "$work/clean.log" 2>&1
code=$?
if [ $code -ne 0 ] || grep -q "FLW-0604" "$work/clean.log"; then
  echo "FAIL  clean windows: exit $code (see $work/clean.log)"
  status=1
else
  echo "PASS  clean windows cropped"
fi

# One routed pin cut through by its window's edge
CUT_WINDOWS_IN=$route/windows.txt CUT_WINDOWS_OUT=$work/windows_cut.txt \
  openroad -no_init -no_splash -threads 1 -exit $cases/cut_window.tcl > "$work/cut_window.log" 2>&1
victim=$(sed -n 's/^victim \([^ ]*\) .*/\1/p' "$work/cut_window.log")
if [ -z "$victim" ]; then
  echo "FAIL  no window was cut (see $work/cut_window.log)"
  exit 2
fi
ECO_ROUTE_WINDOWS=$work/windows_cut.txt ECO_ROUTE_DEF=$work/cut.def \
  openroad -no_init -no_splash -threads 1 -exit flow/eco_route_window.tcl > "$work/cut.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "FLW-0604\] No window holds pin $victim " "$work/cut.log"; then
  echo "PASS  cut pin $victim refused"
else
  echo "FAIL  cut pin $victim: exit $code, no FLW-0604 line for it (see $work/cut.log)"
  status=1
fi
exit $status
