#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seeds=${*:-1 2 3 4}
out=${BUILD:-$root/build}/link/ooc
mkdir -p "$out"
cd "$root"

# SYNTHESIS
# link_rx.v holds the receiver and its eye scan.
yosys -q -l "$out/link_rx-yosys.log" -p "read_verilog rtl/link_rx.v rtl/crc32_d16.v; \
    synth_ecp5 -nowidelut -top link_rx -json $out/link_rx.json; tee -q -o $out/link_rx-stat.txt stat"
yosys -q -l "$out/link_tx-yosys.log" -p "read_verilog rtl/link_tx.v rtl/crc32_d16.v; \
    synth_ecp5 -nowidelut -top link_tx -json $out/link_tx.json; tee -q -o $out/link_tx-stat.txt stat"
yosys -q -l "$out/link_rx_fifo-yosys.log" -p "read_verilog rtl/link_rx_fifo.v rtl/link_rx.v \
    rtl/crc32_d16.v rtl/cdc_fifo.v rtl/cdc_sync.v rtl/cdc_unit_reset.v; \
    synth_ecp5 -nowidelut -top link_rx_fifo -json $out/link_rx_fifo.json; \
    tee -q -o $out/link_rx_fifo-stat.txt stat"
yosys -q -l "$out/link_tx_fifo-yosys.log" -p "read_verilog rtl/link_tx_fifo.v rtl/link_tx.v \
    rtl/link_fetch.v rtl/crc32_d16.v rtl/cdc_fifo.v rtl/cdc_sync.v rtl/cdc_unit_reset.v; \
    synth_ecp5 -nowidelut -top link_tx_fifo -json $out/link_tx_fifo.json; \
    tee -q -o $out/link_tx_fifo-stat.txt stat"

# CLOCKS OF THE WRAPPERS
# The link side is timed at 160 MHz and clk_dp at 167 MHz, a third above each.
printf 'ctx.addClock("clk_rx", 160)\nctx.addClock("clk_dp", 167)\n' > "$out/clocks_rx.py"
printf 'ctx.addClock("clk_tx", 160)\nctx.addClock("clk_dp", 167)\n' > "$out/clocks_tx.py"

# PLACE AND ROUTE
# One nextpnr a seed, the seeds side by side. A seed's status file holds
# the units that failed or missed a clock.
place() {
    seed=$1
    unit=$2
    shift 2
    dir="$out/seed-$seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --seed "$seed" "$@" --json "$out/$unit.json" --report "$dir/$unit-report.json" \
        --log "$dir/$unit-pnr.log" --quiet || echo "$unit" >> "$dir/failed"
}

seed_run() {
    seed=$1
    mkdir -p "$out/seed-$seed"
    rm -f "$out/seed-$seed/failed"
    place "$seed" link_rx --freq 160
    place "$seed" link_tx --freq 160
    place "$seed" link_rx_fifo --pre-pack "$out/clocks_rx.py"
    place "$seed" link_tx_fifo --pre-pack "$out/clocks_tx.py"
}

for seed in $seeds; do
    seed_run "$seed" &
done
wait

# SUMMARY
status=0
for seed in $seeds; do
    for unit in link_rx link_tx link_rx_fifo link_tx_fifo; do
        log="$out/seed-$seed/$unit-pnr.log"
        echo "== seed $seed $unit"
        if [ ! -f "$log" ]; then
            echo "no log"
            status=1
            continue
        fi
        grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$log" | head -n 4
        grep "Max frequency" "$log" | tail -n 2
    done
    if [ -f "$out/seed-$seed/failed" ]; then
        echo "seed $seed failed: $(tr '\n' ' ' < "$out/seed-$seed/failed")"
        status=1
    fi
done
exit $status
