#!/bin/sh
# Development test of cov_top against the bit-exact model.
set -e
cd "$(dirname "$0")/../.."
out=build/cov/tb
mkdir -p "$out"

python3 tb/cov/gen.py "$out"
rtl="rtl/cov_top.v rtl/cov_lane.v rtl/mult18_reg.v rtl/reset_tree.v rtl/reset_chain.v tb/prims/MULT18X18D.v \
    tb/prims/DP16KD.v"
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module cov_top $rtl
iverilog -g2005 -DBUILD="\"$out\"" -o "$out/sim" tb/cov/cov_tb.v $rtl
rm -f "$out/actual.txt"
vvp -n "$out/sim" | tee "$out/sim.log"

grep -q "cov_tb: 0 errors" "$out/sim.log"
python3 tb/cov/compare.py "$out/expected.txt" "$out/actual.txt"

# A cov_ready that ignores sym_end must exceed its combinational form.
mkdir -p "$out/planted"
sed 's/cov_ready <= ~rst_dp & ~sym_end & /cov_ready <= ~rst_dp \& /' rtl/cov_top.v > "$out/planted/cov_top.v"
if cmp -s rtl/cov_top.v "$out/planted/cov_top.v"; then
    echo "FAIL planted cov_ready fault did not apply"
    exit 1
fi
iverilog -g2005 -DBUILD="\"$out/planted\"" -o "$out/planted/sim" tb/cov/cov_tb.v \
    "$out/planted/cov_top.v" $(echo "$rtl" | sed 's|rtl/cov_top.v||')
# the commands up to the first sym_end and a little after
awk '{ print } $1 == "3" { ended = 1 } ended && ++after == 5 { print "8"; exit }' \
    "$out/commands.txt" > "$out/planted/commands.txt"
vvp -n "$out/planted/sim" > "$out/planted/sim.log"
if grep -q "ERROR: cov_ready high while its combinational form is low" "$out/planted/sim.log"; then
    echo "planted cov_ready fault caught"
else
    echo "FAIL planted cov_ready fault not caught"
    exit 1
fi
