#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=${BUILD:-$root/build}/flash/ooc/seed-$seed
mkdir -p "$out"
cd "$root"

# Out of context the pin registers have no ball to pack into, so they are
# timed as fabric flops.
yosys -q -l "$out/yosys.log" -p "read_verilog rtl/flash_port.v; \
    synth_ecp5 -nowidelut -top flash_port; setattr -unset syn_useioff t:TRELLIS_FF; \
    write_json $out/flash_port.json; tee -q -o $out/stat.txt stat"

status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 167 --seed "$seed" --json "$out/flash_port.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" --quiet || status=$?

grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$out/stat.txt"
grep -E "DP16KD:|MULT18X18D:|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" "$out/nextpnr.log"
grep "Max frequency" "$out/nextpnr.log" | tail -n 1
exit $status
