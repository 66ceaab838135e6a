#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/eth/ooc
mkdir -p "$out"
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl rtl/eth_*.v rtl/reg_*.v rtl/cdc_*.v; \
    synth_ecp5 -nowidelut -top eth_port -json $out/eth_port.json; tee -o $out/stat.txt stat"

# Seeds run two at a time, one core each.
for pair in "1 2" "3 4"; do
    for seed in $pair; do
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
            --freq 167 --seed "$seed" --json "$out/eth_port.json" --report "$out/report$seed.json" \
            --log "$out/nextpnr$seed.log" > /dev/null 2>&1 &
    done
    wait
done

grep -E "LUT4|CCU2C|DP16KD|TRELLIS_FF" "$out/stat.txt"

# Flip-flops whose LSR or CE pin is driven by a signal
python3 - "$out/eth_port.json" <<'COUNT'
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["eth_port"]["cells"].values()
flops = [c["connections"] for c in cells if c["type"] == "TRELLIS_FF"]
driven = lambda pin: sum(not isinstance(c.get(pin, ["0"])[0], str) for c in flops)
print(f"TRELLIS_FF {len(flops)}, with LSR {driven('LSR')}, with CE {driven('CE')}")
COUNT
for seed in 1 2 3 4; do
    echo "seed $seed"
    grep "Max frequency for clock" "$out/nextpnr$seed.log" | tail -7
done
