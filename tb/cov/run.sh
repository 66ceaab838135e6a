#!/bin/sh
# Development test of cov_top against the bit-exact model.
set -e
cd "$(dirname "$0")/../.."
out=build/cov/tb
mkdir -p "$out"

python3 tb/cov/gen.py "$out"
rtl="rtl/cov_top.v rtl/cov_lane.v rtl/mult18_reg.v rtl/reset_tree.v rtl/reset_chain.v tb/prims/MULT18X18D.v"
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module cov_top $rtl
iverilog -g2005 -DBUILD="\"$out\"" -o "$out/sim" tb/cov/cov_tb.v $rtl
rm -f "$out/actual.txt"
vvp -n "$out/sim" | tee "$out/sim.log"

grep -q "cov_tb: 0 errors" "$out/sim.log"
python3 tb/cov/compare.py "$out/expected.txt" "$out/actual.txt"
