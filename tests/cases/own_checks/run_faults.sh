#!/bin/sh
# ============================================================================
# run_faults.sh : each own sign-off script against planted faults
# ============================================================================
# usage: run_faults.sh [DATABASE] [FOLDER]
# The database must hold a clock tree, for the physical figures.
set -u
cd "$(dirname "$0")/../../.."

results=build/flow/results/asap7/oeiras_iommu/base
database=${1:-}
work=${2:-build/own/faults}
if [ -z "$database" ]; then
  database=$results/6_final.odb
  [ -r "$database" ] || database=$results/4_cts.odb
fi
cases=tests/cases/own_checks
scripts=scripts/signoff
mkdir -p "$work"
status=0

# $1 script, $2 its log, $3 item, $4 expected word
expect_line() {
  if grep -q -E "^$4 +$3 " "$2"; then
    return 0
  fi
  echo "FAIL  $1: no $4 line for $3 (see $2)"
  status=1
  return 1
}

# $1 fault, $2 script, $3 item that must fail
expect_failure() {
  fault=$1
  script=$2
  item=$3
  clean=$work/clean_$script.log
  damaged=$work/$fault.odb
  if ! DAMAGE_IN=$database DAMAGE_OUT=$damaged DAMAGE_FAULT=$fault \
       openroad -no_init -no_splash -threads 1 -exit $cases/damage_db.tcl > "$work/$fault.damage.log" 2>&1; then
    echo "FAIL  $fault: the damaged copy was not written (see $work/$fault.damage.log)"
    status=1
    return
  fi
  if [ "$item" = victim ]; then
    item=$(sed -n 's/^victim //p' "$work/$fault.damage.log")
  fi
  expect_line "clean database" "$clean" "$item" PASS || return
  $scripts/$script.sh "$damaged" "$work/$fault" > "$work/$fault.log" 2>&1
  code=$?
  if [ $code -eq 1 ] && grep -q -E "^FAIL +$item " "$work/$fault.log"; then
    echo "PASS  $fault: $(grep -m 1 -E "^FAIL +$item " "$work/$fault.log" | tr -s ' ')"
  else
    echo "FAIL  $fault: expected $script to fail $item with exit 1, got exit $code (see $work/$fault.log)"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# Clean database
# ----------------------------------------------------------------------------
for script in check_scan check_reset_x check_physical; do
  $scripts/$script.sh "$database" "$work/clean_$script" > "$work/clean_$script.log" 2>&1
  echo "clean $script exit $? (see $work/clean_$script.log)"
done

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
expect_failure broken_chain     check_scan     chain_3
expect_failure gate_test_enable check_scan     'chain_[0-7]'
expect_failure unreset_flop     check_reset_x  victim
expect_failure slvt_swap        check_physical slvt_share
expect_failure axi_clk_delay    check_physical balance_slow

# Bench logs are copied first, so they are newer than any bench binary.
for log in workload_pass workload_no_figures workload_slow; do
  cp $cases/$log.log "$work/$log.log"
  $scripts/check_bench_figures.sh "$work/$log.log" "$work/bench_$log" > "$work/bench_$log.log" 2>&1
  eval "code_$log=$?"
done
if [ "$code_workload_pass" -eq 0 ]; then
  echo "PASS  workload_pass: exit 0"
else
  echo "FAIL  workload_pass: expected exit 0, got $code_workload_pass (see $work/bench_workload_pass.log)"
  status=1
fi
if [ "$code_workload_no_figures" -eq 2 ] && grep -q -E '^ERROR +hits_per_kcycle ' "$work/bench_workload_no_figures.log"; then
  echo "PASS  workload_no_figures: $(grep -m 1 -E '^ERROR +hits_per_kcycle ' "$work/bench_workload_no_figures.log" | tr -s ' ')"
else
  echo "FAIL  workload_no_figures: expected exit 2 with no hits_per_kcycle, got $code_workload_no_figures"
  status=1
fi
if [ "$code_workload_slow" -eq 1 ] && grep -q -E '^FAIL +hit_latency_cycles ' "$work/bench_workload_slow.log"; then
  echo "PASS  workload_slow: $(grep -m 1 -E '^FAIL +hit_latency_cycles ' "$work/bench_workload_slow.log" | tr -s ' ')"
else
  echo "FAIL  workload_slow: expected exit 1 with hit_latency_cycles failing, got $code_workload_slow"
  status=1
fi

# ----------------------------------------------------------------------------
# Missing inputs
# ----------------------------------------------------------------------------
for script in check_scan check_reset_x check_physical check_bench_figures; do
  $scripts/$script.sh "$work/missing.input" "$work/missing_$script" > "$work/missing_$script.log" 2>&1
  code=$?
  if [ $code -eq 2 ]; then
    echo "PASS  missing input: $script exit 2"
  else
    echo "FAIL  missing input: $script expected exit 2, got $code"
    status=1
  fi
done

exit $status
