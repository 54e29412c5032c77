#!/bin/sh
# ============================================================================
# sim_prepare.sh : gate netlist and cell models for Icarus
# ============================================================================
# usage: sim_prepare.sh DATABASE FOLDER
set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE FOLDER" >&2
  exit 2
fi
database=$1
folder=$2
here=$(cd "$(dirname "$0")" && pwd)

if [ ! -r "$database" ]; then
  echo "ERROR  input  cannot read $database" >&2
  exit 2
fi
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "ERROR  input  $tool is not on PATH" >&2; exit 2; }
done
mkdir -p "$folder"

# Netlist, ports and chains
SIM_DB=$database SIM_OUT=$folder \
  openroad -no_init -no_splash -threads 1 -exit "$here/sim_netlist.tcl" > "$folder/netlist.log" 2>&1 \
  || { tail -5 "$folder/netlist.log" >&2; echo "ERROR  input  netlist not written from $database" >&2; exit 2; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys builds each cell from its Liberty function, for every Vt the flow
# uses. The clock gate has no function there and comes from the testbench's
# own model.
library_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
: > "$folder/cells.ys"
for vt in LVT RVT SLVT; do
  for library in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -r "$library_folder/asap7sc7p5t_$library" ] || { echo "ERROR  input  cannot read $library_folder/asap7sc7p5t_$library" >&2; exit 2; }
    echo "read_liberty -ignore_miss_func $library_folder/asap7sc7p5t_$library" >> "$folder/cells.ys"
  done
done
echo "write_verilog -noattr $folder/cells_plain.v" >> "$folder/cells.ys"
yosys -q -s "$folder/cells.ys" > "$folder/cells.log" 2>&1 \
  || { tail -5 "$folder/cells.log" >&2; echo "ERROR  input  cell models not built" >&2; exit 2; }

# Flops update 50 ps after their edge. With zero-delay cells, a flop behind
# a deeper branch of the clock tree would otherwise take its neighbour's new
# value in the same edge.
{
  echo '`timescale 1ns/1ps'
  sed -E 's/^(\s+(else\s+)?(if \([^)]*\)\s+)?[A-Za-z_0-9]+) <= /\1 <= #0.05 /' "$folder/cells_plain.v"
} > "$folder/cells.v"
if grep -E '<= ' "$folder/cells.v" | grep -v -q '<= #0.05 '; then
  echo "ERROR  input  a flop model in $folder/cells.v got no output delay" >&2
  exit 2
fi

tail -1 "$folder/netlist.log"
