#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/runs/front-ooc
rtl=$root/rtl
out=${BUILD:-$root/build}/front/ooc
units=${UNITS:-stream control merge sched}
seeds=${*:-1 2 3 4}
jobs=${JOBS:-4}
limit=${PNR_TIMEOUT:-2h}
commit=$(git -C "$root" describe --always --dirty --abbrev=7)
echo "commit $commit"

for unit in $units; do
    case $unit in
        stream | control | merge | sched) ;;
        *) echo "unknown unit $unit" >&2; exit 2 ;;
    esac
done

# CLOCKS
# clk_dp at 167 MHz and the FIFO write clocks at 160 MHz, a third above each.
mkdir -p "$out"
printf 'ctx.addClock("clk_dp", 167)\nctx.addClock("clk_rx_a", 160)\nctx.addClock("clk_rx_b", 160)\n' \
    > "$out/stream_clocks.py"
printf 'ctx.addClock("clk_dp", 167)\n' > "$out/dp_clocks.py"

# One job synthesizes a unit and places and routes it on one seed in a folder
# of its own, so that calls of this script for other seeds can run beside it.
job() {
    unit=$1
    seed=$2
    dir=$out/$unit/seed-$seed
    rm -rf "$dir"
    mkdir -p "$dir"
    cd "$dir"

    # SYNTHESIS
    clocks=$out/dp_clocks.py
    case $unit in
        stream)
            clocks=$out/stream_clocks.py
            yosys -q -l yosys.log -p "read_verilog $rtl/cdc_fifo.v $rtl/cdc_sync.v $rtl/cdc_unit_reset.v \
                $rtl/merge.v $rtl/mult18_reg.v $rtl/seq_remove.v $here/stream_ooc.v; \
                synth_ecp5 -nowidelut -top stream_ooc -json netlist.json; tee -q -o stat.txt stat"
            ;;
        control)
            yosys -q -l yosys.log -p "read_verilog $rtl/cdc_sync.v $rtl/sched.v $rtl/dp_regs.v \
                $here/control_ooc.v; synth_ecp5 -nowidelut -top control_ooc -json netlist.json; \
                tee -q -o stat.txt stat"
            ;;
        merge | sched)
            # The unit's ports are registered on clk_dp in a generated wrapper,
            # because nextpnr leaves paths from and to the ports of an
            # out-of-context design untimed.
            sources=$rtl/$unit.v
            [ "$unit" = sched ] && sources="$rtl/cdc_sync.v $rtl/sched.v"
            yosys -q -l unit_yosys.log -p "read_verilog $sources; hierarchy -top $unit; proc; \
                write_json ports.json; synth_ecp5 -nowidelut -top $unit; tee -q -o unit_stat.txt stat"
            python3 "$root/tools/ooc_boundary.py" ports.json "$unit" clk_dp > "${unit}_ooc.v"
            yosys -q -l yosys.log -p "read_verilog $sources ${unit}_ooc.v; \
                synth_ecp5 -nowidelut -top ${unit}_ooc -json netlist.json; tee -q -o stat.txt stat"
            ;;
    esac

    # PLACE AND ROUTE
    status=0
    timeout "$limit" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --seed "$seed" --pre-pack "$clocks" --json netlist.json --log pnr.log --report report.json \
        --quiet || status=$?
    echo "$status" > pnr_status
}

# JOBS
# Up to JOBS jobs side by side, one core each.
running=0
for seed in $seeds; do
    for unit in $units; do
        if [ "$running" -ge "$jobs" ]; then
            wait -n || true
            running=$((running - 1))
        fi
        mkdir -p "$out/$unit"
        (job "$unit" "$seed") > "$out/$unit/seed-$seed.log" 2>&1 &
        running=$((running + 1))
    done
done
wait

# RESULTS
# A run fails on a missed clock, a missing figure or a nextpnr error.
status=0
for seed in $seeds; do
    for unit in $units; do
        dir=$out/$unit/seed-$seed
        echo "== $unit, seed $seed"
        if [ ! -f "$dir/pnr_status" ]; then
            echo "FAIL synthesis stopped, see $out/$unit/seed-$seed.log"
            status=1
            continue
        fi
        targets=clk_dp=167
        [ "$unit" = stream ] && targets="clk_dp=167 clk_rx_a=160 clk_rx_b=160"
        # shellcheck disable=SC2086
        python3 "$root/tools/ooc.py" check "$dir/report.json" $targets || status=1
        pnr=$(cat "$dir/pnr_status")
        if [ "$pnr" = 124 ]; then
            echo "FAIL nextpnr stopped after $limit"
            status=1
        elif [ "$pnr" != 0 ]; then
            echo "FAIL nextpnr exit $pnr"
            status=1
        fi
    done
done
echo "commit $commit"
exit $status
