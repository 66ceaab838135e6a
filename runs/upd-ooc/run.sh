#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=${BUILD:-$root/build}/upd/ooc/seed-$seed
mkdir -p "$out"
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_verilog rtl/upd_top.v rtl/upd_engine.v rtl/upd_mac.v \
    rtl/upd_ram.v rtl/upd_buffer.v rtl/upd_round_shift.v rtl/upd_rsqrt.v rtl/upd_rsqrt_table.v \
    rtl/mult18_reg.v rtl/cdc_handshake.v rtl/cdc_unit_reset.v rtl/cdc_sync.v; \
    synth_ecp5 -nowidelut -top upd_top -json $out/upd_top.json; tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 120 --seed "$seed" --json "$out/upd_top.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" --quiet

grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF)$" "$out/stat.txt"
python3 -c "
import json, sys
module = json.load(open(sys.argv[1]))['modules']['upd_top']
resets = {bit for name in ('rst_upd', 'rst_dp', 'engine_rst') for bit in module['netnames'][name]['bits']}
flops = [c for c in module['cells'].values() if c['type'] == 'TRELLIS_FF']
print('TRELLIS_FF with LSR in use:', sum(c['connections']['LSR'] != ['0'] for c in flops))
print('TRELLIS_FF on a domain or engine reset:', sum(c['connections']['LSR'][0] in resets for c in flops))
" "$out/upd_top.json"
grep -E "DP16KD:|MULT18X18D:|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" "$out/nextpnr.log"
grep "Max frequency" "$out/nextpnr.log" | tail -n 2
