#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/front/tb
mkdir -p "$out"
failures=0

# MERGE AND SEQUENCE REMOVAL
stream_rtl="$root/rtl/seq_remove.v $root/rtl/mult18_reg.v $root/tb/prims/MULT18X18D.v \
    $root/rtl/cdc_fifo.v $root/rtl/cdc_sync.v $root/rtl/cdc_unit_reset.v"
iverilog -g2005 -Wall -o "$out/tb_merge.vvp" -s tb_merge \
    "$root/tb/front/tb_merge.v" "$root/rtl/merge.v" $stream_rtl
for case in pairing missing mismatch stall disabled enable abort relock clockloss holdstart \
        heldstart cutshort dpreset; do
    python3 "$root/tb/front/merge_cases.py" gen "$case" "$out/$case"
    rm -f "$out/$case/log.txt"
    (cd "$out/$case" && vvp -n "$out/tb_merge.vvp" > sim.txt 2>&1) || true
    python3 "$root/tb/front/merge_cases.py" check "$case" "$out/$case" || failures=$((failures + 1))
done

# full-length table banks, one case
iverilog -g2005 -Wall -o "$out/tb_merge_full.vvp" -s tb_merge -P tb_merge.TONES=768 \
    "$root/tb/front/tb_merge.v" "$root/rtl/merge.v" $stream_rtl
TONES=768 python3 "$root/tb/front/merge_cases.py" gen pairing "$out/full"
rm -f "$out/full/log.txt"
(cd "$out/full" && vvp -n "$out/tb_merge_full.vvp" > sim.txt 2>&1) || true
TONES=768 python3 "$root/tb/front/merge_cases.py" check pairing "$out/full" || failures=$((failures + 1))

# PLANTED FAULTS
# A fetch queue that takes a word without room, or keeps its words through a
# FIFO hold, must fail a case.
planted() {
    name=$1
    expression=$2
    shift 2
    dir="$out/planted-$name"
    mkdir -p "$dir"
    sed "$expression" "$root/rtl/merge.v" > "$dir/merge.v"
    if cmp -s "$root/rtl/merge.v" "$dir/merge.v"; then
        echo "FAIL planted fault $name did not apply"
        failures=$((failures + 1))
        return
    fi
    iverilog -g2005 -Wall -o "$dir/tb_merge.vvp" -s tb_merge "$root/tb/front/tb_merge.v" \
        "$dir/merge.v" $stream_rtl
    caught=0
    for case in "$@"; do
        python3 "$root/tb/front/merge_cases.py" gen "$case" "$dir/$case"
        rm -f "$dir/$case/log.txt"
        (cd "$dir/$case" && vvp -n "$dir/tb_merge.vvp" > sim.txt 2>&1) || true
        python3 "$root/tb/front/merge_cases.py" check "$case" "$dir/$case" > "$dir/$case.txt" 2>&1 \
            || caught=1
    done
    if [ "$caught" -eq 1 ]; then
        echo "planted fault $name caught"
    else
        echo "FAIL planted fault $name not caught"
        failures=$((failures + 1))
    fi
}

planted overrun 's/take_a = ~rxa_empty & ~queue_a_count\[1\];/take_a = ~rxa_empty;/' \
    pairing mismatch
planted hold 's/if (rst_dp | rxb_hold) begin/if (rst_dp) begin/' holdstart

# A held start must be taken one cycle short of the limit and dropped at it.
planted limit-early 's/HOLD_LIMIT  = 256;/HOLD_LIMIT  = 255;/' heldstart
planted limit-late 's/HOLD_LIMIT  = 256;/HOLD_LIMIT  = 257;/' heldstart

# COVARIANCE READY AT A FOLD START
# The planted copy forms cov_ready without fold_start_next and must take a
# start in the cycle in which a fold starts.
cov_rtl="$root/rtl/cov_lane.v $root/rtl/mult18_reg.v $root/rtl/reset_tree.v \
    $root/rtl/reset_chain.v $root/tb/prims/MULT18X18D.v $root/tb/prims/DP16KD.v"
mkdir -p "$out/ready-planted"
sed 's/ & ~fold_start_next;/;/' "$root/rtl/cov_top.v" > "$out/ready-planted/cov_top.v"
for run in ready ready-planted; do
    cov_top=$root/rtl/cov_top.v
    [ "$run" = ready-planted ] && cov_top=$out/ready-planted/cov_top.v
    iverilog -g2005 -o "$out/tb_$run.vvp" -s tb_ready "$root/tb/front/tb_ready.v" \
        "$root/rtl/merge.v" "$cov_top" $cov_rtl
    vvp -n "$out/tb_$run.vvp" > "$out/$run.txt" 2>&1 || true
done
grep -E "^(PASS|FAIL) ready" "$out/ready.txt" || echo "FAIL ready: no verdict"
grep -q "^PASS ready" "$out/ready.txt" || failures=$((failures + 1))
if cmp -s "$root/rtl/cov_top.v" "$out/ready-planted/cov_top.v" ||
   ! grep -q "^FAIL: symbol start taken in the cycle fold_start is high" "$out/ready-planted.txt"; then
    echo "FAIL planted fault ready not caught"
    failures=$((failures + 1))
else
    echo "planted fault ready caught"
fi

# SCHEDULER AND REGISTERS
iverilog -g2005 -Wall -o "$out/tb_sched.vvp" -s tb_sched \
    "$root/tb/front/tb_sched.v" "$root/rtl/sched.v" "$root/rtl/dp_regs.v" "$root/rtl/cdc_sync.v"
lambda=$(cd "$root/model" && python3 -c "from wrasse import fixed; print(fixed.LAMBDA)")
vvp -n "$out/tb_sched.vvp" "+lambda=$lambda" > "$out/sched.txt" 2>&1 || true
grep -E "^(PASS|FAIL)" "$out/sched.txt" || echo "FAIL sched: no verdict"
grep -q "^PASS sched" "$out/sched.txt" || failures=$((failures + 1))

# Two energy pulses a cycle apart must find the slot full, and a registered
# ready that misses the symbol start must exceed its combinational form.
vvp -n "$out/tb_sched.vvp" "+lambda=$lambda" +energy_overlap > "$out/sched-overlap.txt" 2>&1 || true
if grep -q "^FAIL: an energy pulse found the slot full" "$out/sched-overlap.txt"; then
    echo "planted energy overlap caught"
else
    echo "FAIL planted energy overlap not caught"
    failures=$((failures + 1))
fi
mkdir -p "$out/sched-planted"
sed 's/symbol_ready <= ~merge_start & /symbol_ready <= /' "$root/rtl/sched.v" \
    > "$out/sched-planted/sched.v"
iverilog -g2005 -o "$out/sched-planted/tb_sched.vvp" -s tb_sched "$root/tb/front/tb_sched.v" \
    "$out/sched-planted/sched.v" "$root/rtl/dp_regs.v" "$root/rtl/cdc_sync.v"
vvp -n "$out/sched-planted/tb_sched.vvp" "+lambda=$lambda" > "$out/sched-planted/sched.txt" 2>&1 || true
if cmp -s "$root/rtl/sched.v" "$out/sched-planted/sched.v" ||
   ! grep -q "^FAIL: sched_ready high while its combinational form is low" \
       "$out/sched-planted/sched.txt"; then
    echo "FAIL planted fault sched_ready not caught"
    failures=$((failures + 1))
else
    echo "planted fault sched_ready caught"
fi

if [ "$failures" -ne 0 ]; then
    echo "front: $failures failing cases"
    exit 1
fi
echo "front: all cases pass"
