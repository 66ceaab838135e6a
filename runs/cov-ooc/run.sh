#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=$root/build/cov/ooc/seed-$seed
mkdir -p "$out"
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_verilog rtl/cov_top.v rtl/cov_lane.v rtl/mult18_reg.v rtl/reset_tree.v rtl/reset_chain.v; \
    synth_ecp5 -nowidelut -top cov_top -json $out/cov_top.json; tee -q -o $out/stat.txt stat"

status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 167 --seed "$seed" --json "$out/cov_top.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" --quiet || status=$?

grep -E "DP16KD:|MULT18X18D:|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" "$out/nextpnr.log"
grep "Max frequency" "$out/nextpnr.log" | tail -n 1
exit $status
