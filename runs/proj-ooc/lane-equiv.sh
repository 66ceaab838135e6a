#!/bin/sh
# Usage: runs/proj-ooc/lane-equiv.sh [commit] [lane source]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-HEAD}
gate=${2:-$root/rtl/proj_lane.v}
out=$root/build/proj/lane-equiv
mkdir -p "$out/gold"
for name in proj_lane proj_mult mult18_reg; do
    git -C "$root" show "$commit:rtl/$name.v" > "$out/gold/$name.v"
done

# The multipliers are taken in fabric and the memories as flops, so both
# lanes are plain logic and the matched words carry the induction.
cat > "$out/equiv.ys" <<EOF
read_verilog $out/gold/mult18_reg.v $out/gold/proj_mult.v $out/gold/proj_lane.v
chparam -set FABRIC 1 mult18_reg
hierarchy -top proj_lane
proc; flatten; memory -nomap; opt_clean; memory_map; opt -fast
rename proj_lane gold
design -stash gold

read_verilog $root/rtl/mult18_reg.v $root/rtl/proj_mult.v $gate
chparam -set FABRIC 1 mult18_reg
hierarchy -top proj_lane
proc; flatten; memory -nomap; opt_clean; memory_map; opt -fast
rename proj_lane gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
EOF

yosys -q -l "$out/equiv.log" "$out/equiv.ys"
grep -A2 "Executing EQUIV_STATUS" "$out/equiv.log" | tail -2
