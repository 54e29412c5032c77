#!/bin/sh
# ============================================================================
# run.sh : hand-off checks against good and planted bad inputs
# ============================================================================
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
status=0

# Each case: expected exit, item that must be reported, check and inputs
expect() {
  code=$1
  item=$2
  shift 2
  output=$("$@" 2>&1)
  found=$?
  line=$(printf '%s\n' "$output" | grep -E "^(PASS|FAIL)  $item " | head -1)
  if [ "$found" -eq "$code" ] && [ -n "$line" ]; then
    echo "PASS  $(basename "$1") exit $found: $line"
  else
    echo "FAIL  $(basename "$1") expected exit $code with $item, got exit $found"
    printf '%s\n' "$output" | sed 's/^/      /'
    status=1
  fi
}

# ----------------------------------------------------------------------------
# Pin list and abstract
# ----------------------------------------------------------------------------
pins=$root/scripts/check_pins.tcl
expect 0 lef_obstructions $pins "$here/pins.csv" "$here/block.lef"
expect 1 root_port_order  $pins "$here/pins_swapped_ports.csv" "$here/block.lef"
expect 1 pin_edges        $pins "$here/pins_wrong_edge.csv" "$here/block.lef"
expect 1 lef_obstructions $pins "$here/pins.csv" "$here/block_short_obstruction.lef"
expect 1 lef_supplies     $pins "$here/pins.csv" "$here/block_supply_on_m7.lef"

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------
sdc=$root/scripts/check_sdc.tcl
expect 0 standalone.sdc          $sdc "$here/standalone.sdc"
expect 1 standalone_variable.sdc $sdc "$here/standalone_variable.sdc"
# The project's own mode SDC sources the clock arrival helper and keeps
# its budgets in variables.
expect 1 func.sdc                $sdc "$root/constraints/func.sdc"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
liberty=$root/scripts/check_liberty.tcl
expect 0 corner_order $liberty "$here/model_SS.lib" "$here/model_TT.lib" "$here/model_FF.lib"
# The fast view with the slow clock to output, as a session with several
# corners loaded writes it
expect 1 corner_order $liberty "$here/model_SS.lib" "$here/model_TT.lib" "$here/model_FF_slow_output.lib"
expect 1 conditions   $liberty "$here/model_SS.lib" "$here/model_TT.lib" "$here/model_SS.lib"

# ----------------------------------------------------------------------------
# Scan description against the netlist
# ----------------------------------------------------------------------------
scan=$root/scripts/check_scan_netlist.tcl
expect 0 chain_0 $scan "$here/chain_scan.txt" "$here/chain.v"
expect 1 chain_0 $scan "$here/chain_scan_swapped.txt" "$here/chain.v"
expect 1 chain_0 $scan "$here/chain_scan_polarity.txt" "$here/chain.v"
expect 1 chain_0 $scan "$here/chain_scan.txt" "$here/chain_gated.v"

# A missing input stops each check with exit 2.
for check in "$pins $here/missing.csv $here/block.lef" "$sdc $here/missing.sdc" \
             "$liberty $here/model_SS.lib $here/model_TT.lib $here/missing.lib" "$scan $here/missing.txt $here/chain.v"; do
  $check > /dev/null 2>&1
  code=$?
  if [ "$code" -eq 2 ]; then
    echo "PASS  $(basename "${check%% *}") on a missing file: exit 2"
  else
    echo "FAIL  $(basename "${check%% *}") on a missing file: expected exit 2, got $code"
    status=1
  fi
done

exit $status
