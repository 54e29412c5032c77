#!/bin/sh
# ============================================================================
# late_check_bad_input.sh : late-change check against planted faults
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

late=${1:-build/eco/late}
netlist=${2:-build/flow/results/asap7/oeiras_iommu/late/1_2_yosys.v}
patched=${3:-build/flow/results/asap7/oeiras_iommu/late/late_placed.dump}
work=$late/bad_input
mkdir -p "$work"
cp "$late/match.json" "$late/patch.renames.json" "$late/patch.touched.json" "$work/"
status=0

# Each case: fault, line that the check must print
expect_failure() {
  fault=$1
  line=$2
  damaged=$work/$fault.dump
  if ! python3 - "$patched" "$damaged" "$fault" "$late/start.dump" <<'EOF'
import sys

source, target, fault, start_dump = sys.argv[1:]
lines = open(source).read().split("\n")
start = {line.split("\t")[1] for line in open(start_dump) if line.startswith("inst\t")}


def fields(index):
    return lines[index].split("\t")


def pin(index, name):
    return next(field for field in fields(index)[6:] if field.startswith(name + "="))


flops = [i for i, line in enumerate(lines) if line.startswith("inst\t") and "SDFH" in line
         and fields(i)[1] not in start]
if fault == "moved_input":
    first, second = flops[0], flops[1]
    lines[first] = lines[first].replace(pin(first, "D"), pin(second, "D"))
elif fault == "touched_cell":
    data = {pin(i, "D")[2:] for i, line in enumerate(lines) if line.startswith("inst\t")
            and "SDFH" in line and fields(i)[1] in start}
    cells = [i for i, line in enumerate(lines) if line.startswith("inst\t") and "\tINVx" in line
             and fields(i)[1] in start and "\tY=" in line and pin(i, "Y")[2:] in data]
    first, second = cells[0], cells[1]
    lines[first] = lines[first].replace(pin(first, "A"), pin(second, "A"))
elif fault == "moved_point":
    gates = [i for i, line in enumerate(lines) if line.startswith("inst\tlate_rect_") and "\tOR2x" in line]
    first, second = gates[0], gates[1]
    lines[first] = lines[first].replace(pin(first, "A"), pin(second, "A"))
elif fault == "moved_clock":
    axi = next(i for i, line in enumerate(lines) if line.startswith("inst\tu_regs.u_axi_front")
               and "SDFH" in line)
    lines[flops[0]] = lines[flops[0]].replace(pin(flops[0], "CLK"), pin(axi, "CLK"))
open(target, "w").write("\n".join(lines))
EOF
  then
    echo "FAIL  $fault: the damaged dump was not written"
    status=1
    return
  fi
  python3 eco/late_cones.py check "$netlist" "$late/start.dump" "$damaged" \
    "$work/match.json" "$work/$fault" > "$work/$fault.log" 2>&1
  code=$?
  if [ "$code" -eq 1 ] && grep -q "$line" "$work/$fault.log"; then
    echo "PASS  $fault: $(grep "$line" "$work/$fault.log" | head -1)"
  else
    echo "FAIL  $fault: expected exit 1 and '$line', got exit $code"
    status=1
  fi
}

# The clean dump must pass.
python3 eco/late_cones.py check "$netlist" "$late/start.dump" "$patched" \
  "$work/match.json" "$work/clean" > "$work/clean.log" 2>&1
code=$?
if [ "$code" -eq 0 ]; then
  echo "PASS  clean dump: exit 0"
else
  echo "FAIL  clean dump: expected exit 0, got $code (see $work/clean.log)"
  status=1
fi

expect_failure moved_input "not proven D:"
expect_failure touched_cell ": [1-9][0-9]* differ from the start database"
expect_failure moved_point "not proven D:"
expect_failure moved_clock "registers on another clock source than in the late netlist: [1-9]"

exit $status
