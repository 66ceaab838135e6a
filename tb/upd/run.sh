#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD:-$root/build}/upd/tb
mkdir -p "$out"
cd "$root"

sources="rtl/upd_top.v rtl/upd_engine.v rtl/upd_mac.v rtl/upd_ram.v rtl/upd_buffer.v \
rtl/upd_round_shift.v rtl/upd_rsqrt.v rtl/upd_rsqrt_table.v rtl/mult18_reg.v tb/prims/MULT18X18D.v \
rtl/cdc_handshake.v rtl/cdc_unit_reset.v rtl/cdc_sync.v"

python3 tb/upd/gen_rsqrt_table.py --check
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module upd_top $sources

# The RTL default must follow the model's iteration count.
model_iterations=$(python3 -c "import sys; sys.path.insert(0, 'model'); \
from wrasse import fixed; print(getattr(fixed, 'ITERATIONS', 2))")
rtl_iterations=$(sed -n 's/^ *parameter ITERATIONS = \([0-9]*\).*/\1/p' rtl/upd_top.v)
if [ "$model_iterations" != "$rtl_iterations" ]; then
    echo "FAIL upd_top ITERATIONS $rtl_iterations, model $model_iterations"
    exit 1
fi

simulate() {
    local name=$1 iterations=$2 phase=$3
    shift 3
    local cases
    cases=$(python3 tb/upd/gen_cases.py --out "$out/$name" --iterations "$iterations" "$@")
    iverilog -g2005 -Wall -o "$out/$name/upd_tb.vvp" -s upd_tb \
        -P upd_tb.ITERATIONS="$iterations" -P upd_tb.CASES="$cases" -P upd_tb.UPD_PHASE="$phase" \
        tb/upd/upd_tb.v $sources
    vvp -n "$out/$name/upd_tb.vvp" +cases="$out/$name/cases.hex" > "$out/$name/sim.log" || true
    tail -n 2 "$out/$name/sim.log"
}

status=0

# Reciprocal square root over every bit length of the norm
for run in rsqrt-corrupt rsqrt; do
    mkdir -p "$out/$run"
    flag=""
    [ "$run" = rsqrt-corrupt ] && flag=--corrupt
    norms=$(python3 tb/upd/gen_rsqrt_cases.py --out "$out/$run" $flag)
    iverilog -g2005 -Wall -o "$out/$run/rsqrt_tb.vvp" -s rsqrt_tb -P rsqrt_tb.CASES="$norms" \
        tb/upd/rsqrt_tb.v rtl/upd_rsqrt.v rtl/upd_rsqrt_table.v
    vvp -n "$out/$run/rsqrt_tb.vvp" +cases="$out/$run/rsqrt.hex" > "$out/$run/sim.log" || true
    tail -n 2 "$out/$run/sim.log"
done
if ! grep -q '^FAIL 1 of' "$out/rsqrt-corrupt/sim.log"; then
    echo "FAIL the square root testbench missed a corrupted result"
    status=1
fi
grep -q '^PASS' "$out/rsqrt/sim.log" || status=1

# A flipped expected word must be caught.
simulate corrupt "$model_iterations" 0 --corrupt --count 2
if grep -q '^PASS' "$out/corrupt/sim.log" || ! grep -q '^FAIL case 0 word 37' "$out/corrupt/sim.log"; then
    echo "FAIL the testbench missed a corrupted expected word"
    status=1
fi

for iterations in $(printf "%s\n" 1 2 "$model_iterations" | sort -u); do
    # each run starts clk_upd at another phase against clk_dp
    simulate "iterations-$iterations" "$iterations" "$((iterations * 3)).7"
    grep -q '^PASS' "$out/iterations-$iterations/sim.log" || status=1
done

# Scheduler and engine around clk_upd resets. The planted copy of sched.v
# starts the update whatever happened during the copy, and must fail.
for run in sched sched-planted; do
    mkdir -p "$out/$run"
    sched=rtl/sched.v
    if [ "$run" = sched-planted ]; then
        sched=$out/$run/sched.v
        sed 's/<= ~copy_held \& ~upd_busy;/<= 1'"'"'b1;/' rtl/sched.v > "$sched"
        if cmp -s rtl/sched.v "$sched"; then
            echo "FAIL the sched.v plant matched nothing"
            status=1
        fi
    fi
    iverilog -g2005 -Wall -o "$out/$run/sched_tb.vvp" -s sched_tb \
        tb/upd/sched_tb.v "$sched" rtl/cdc_reset_sync.v $sources
    vvp -n "$out/$run/sched_tb.vvp" > "$out/$run/sim.log" || true
    grep -E "^(PASS|FAIL)" "$out/$run/sim.log" || echo "FAIL $run: no verdict"
done
grep -q '^PASS' "$out/sched/sim.log" || status=1
if ! grep -q '^FAIL' "$out/sched-planted/sim.log"; then
    echo "FAIL the scheduler testbench missed an update started after a reset in the copy"
    status=1
fi

exit $status
