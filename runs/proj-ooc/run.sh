#!/bin/sh
# Usage: runs/proj-ooc/run.sh [seed] [placer]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
placer=${2:-heap}
out=$root/build/proj/ooc-$placer-$seed
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog $root/rtl/mult18_reg.v $root/rtl/reset_tree.v $root/rtl/reset_chain.v $root/rtl/proj_mult.v $root/rtl/proj_fork.v $root/rtl/proj_lane.v $root/rtl/proj_top.v; synth_ecp5 -nowidelut -top proj_top -json $out/proj_top.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer "$placer" \
    --freq 167 --seed "$seed" --json "$out/proj_top.json" \
    --report "$out/report.json" --log "$out/pnr.log"

grep -E "Max frequency|Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW" "$out/pnr.log"
