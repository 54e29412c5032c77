#!/bin/bash
# ============================================================================
# trial_synth.sh : trial synthesis of the frozen and the ECO RTL
# ============================================================================
# usage: eco/trial_synth.sh NAME DESIGN_JSON OUT_DIR
set -euo pipefail

name=$1
design=$2
out=$3
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# Slow-corner RVT views, unpacked once
for group in SIMPLE AO OA INVBUF; do
  if [ ! -s "$out/lib/${group}_RVT_SS.lib" ]; then
    zcat "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$out/lib/${group}_RVT_SS.lib"
  fi
done
cp -u "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/lib/SEQ_RVT_SS.lib"

# The flow's dont-use list
dont_use="-dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"
gates="-liberty $out/lib/SIMPLE_RVT_SS.lib -liberty $out/lib/AO_RVT_SS.lib -liberty $out/lib/OA_RVT_SS.lib -liberty $out/lib/INVBUF_RVT_SS.lib"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# The whole block, then each unit that the ECO changes
for top in oeiras_iommu port_intake reg_block iotlb_bank; do
  yosys -q -l "$out/${name}_$top.log" -p "
    read_liberty -lib $out/lib/SEQ_RVT_SS.lib
    read_liberty -lib $nldm/fakeram_256x64.lib
    read_liberty -lib $nldm/fakeram7_64x256.lib
    read_slang --top $top $files
    hierarchy -top $top
    synth -top $top -flatten -nofsm -nordff
    dfflibmap $dont_use -liberty $out/lib/SEQ_RVT_SS.lib
    abc -D 1000 $dont_use $gates
    opt_clean
    tee -o $out/${name}_$top.stat.txt stat $gates -liberty $out/lib/SEQ_RVT_SS.lib
    chformal -remove
    write_verilog -noattr $out/${name}_$top.v
  "
done

# Request pins to the intake queue entry at SS
TRIAL_OUT=$out TRIAL_NAME=$name sta -no_init -exit -threads 1 eco/trial_sta.tcl > "$out/${name}_port_intake.sta.txt" 2>&1
