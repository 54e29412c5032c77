#!/bin/sh
# ============================================================================
# check_targets_bad_input.sh : floorplan check against planted faults
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

placed=${1:-build/flow/results/asap7/oeiras_iommu/base/3_place.odb}
work=build/constraints/bad_input
mkdir -p "$work"
status=0

# Each case: fault, target that must fail
expect_failure() {
  fault=$1
  target=$2
  damaged=$work/$fault.odb
  if ! DAMAGE_IN=$placed DAMAGE_OUT=$damaged DAMAGE_FAULT=$fault \
       openroad -no_init -no_splash -threads 1 -exit tests/cases/damage_placed_db.tcl > "$work/$fault.damage.log" 2>&1; then
    echo "FAIL  $fault: the damaged copy was not written (see $work/$fault.damage.log)"
    status=1
    return
  fi
  scripts/check_targets.tcl "$damaged" > "$work/$fault.log" 2>&1
  code=$?
  if [ "$code" -eq 1 ] && grep -q "^FAIL  $target " "$work/$fault.log"; then
    echo "PASS  $fault: $(grep "^FAIL  $target " "$work/$fault.log")"
  else
    echo "FAIL  $fault: expected $target to fail with exit 1, got exit $code"
    status=1
  fi
}

# The clean database must pass the targets that the faults break.
scripts/check_targets.tcl "$placed" > "$work/clean.log" 2>&1
for target in outline macro_orient pins_south keepouts scan_flops; do
  if ! grep -q "^PASS  $target " "$work/clean.log"; then
    echo "FAIL  clean database: $target does not pass (see $work/clean.log)"
    status=1
  fi
done

expect_failure widened_die outline
expect_failure rotated_macro macro_orient
expect_failure moved_pin pins_south
expect_failure softened_blockage keepouts
expect_failure untied_spare scan_flops

# A database that is missing must stop the check with exit 2.
scripts/check_targets.tcl "$work/missing.odb" > "$work/missing.log" 2>&1
code=$?
if [ "$code" -eq 2 ]; then
  echo "PASS  missing database: exit 2"
else
  echo "FAIL  missing database: expected exit 2, got $code"
  status=1
fi

exit $status
