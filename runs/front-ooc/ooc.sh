#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/front/ooc
halves=${HALVES:-stream control}
seeds=${*:-1}
mkdir -p "$out"
cd "$out"

# SYNTHESIS
yosys -q -l stream_yosys.log -p "read_verilog $root/rtl/cdc_fifo.v $root/rtl/cdc_sync.v \
    $root/rtl/cdc_unit_reset.v $root/rtl/merge.v $root/rtl/mult18_reg.v $root/rtl/seq_remove.v \
    $root/runs/front-ooc/stream_ooc.v; synth_ecp5 -nowidelut -top stream_ooc -json stream.json; \
    tee -q -o stream_stat.txt stat"
yosys -q -l control_yosys.log -p "read_verilog $root/rtl/cdc_sync.v $root/rtl/sched.v \
    $root/rtl/dp_regs.v $root/runs/front-ooc/control_ooc.v; \
    synth_ecp5 -nowidelut -top control_ooc -json control.json; tee -q -o control_stat.txt stat"

# CLOCKS
# clk_dp at 167 MHz and the FIFO write clocks at 160 MHz, a third above each.
printf 'ctx.addClock("clk_dp", 167)\nctx.addClock("clk_rx_a", 160)\nctx.addClock("clk_rx_b", 160)\n' \
    > stream_clocks.py
printf 'ctx.addClock("clk_dp", 167)\n' > control_clocks.py

# PLACE AND ROUTE
# Two runs at a time, one core each.
running=0
for seed in $seeds; do
    mkdir -p "seed-$seed"
    for half in $halves; do
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
            --seed "$seed" --pre-pack "${half}_clocks.py" --json "$half.json" \
            --log "seed-$seed/${half}_pnr.log" --report "seed-$seed/${half}_report.json" \
            -q 2> /dev/null &
        running=$((running + 1))
        if [ "$running" -eq 2 ]; then
            wait
            running=0
        fi
    done
done
wait

for seed in $seeds; do
    for half in $halves; do
        echo "== $half, seed $seed"
        grep -E "TRELLIS_FF:|TRELLIS_COMB:|DP16KD:|MULT18X18D:" "seed-$seed/${half}_pnr.log" | head -n 4
        grep "Max frequency for clock" "seed-$seed/${half}_pnr.log" | tail -n 3
    done
done
