#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/io
mkdir -p "$out"
failures=0

rtl="$root/rtl/wrasse_io.v $root/rtl/clock_reset.v $root/rtl/lvds_rx_phy.v \
     $root/rtl/lvds_tx_phy.v $root/rtl/rgmii_phy.v $root/rtl/cdc_sync.v \
     $root/rtl/cdc_reset_sync.v"
prims=$(ls "$root"/tb/prims/*.v)
delay="$root/tb/io/tb_wire_delay.v"

# expect NAME WANT LOG: WANT is pass (a PASS line and no FAIL or ERROR) or fail
expect() {
    if [ "$2" = pass ] && grep -q "^PASS $1" "$3" && ! grep -q "FAIL\|ERROR" "$3"; then
        echo "ok   $sim $1"
    elif [ "$2" = fail ] && grep -q "FAIL\|ERROR" "$3"; then
        echo "ok   $sim $1 fails as it must"
    else
        echo "BAD  $sim $1 (wanted $2, see $3)"
        failures=$((failures + 1))
    fi
}

if [ "${1:-}" = io-check ]; then
    # PLACE AND ROUTE OF THE I/O UNITS WITH THE REAL LPF
    check="$out/io-check"
    mkdir -p "$check"
    yosys -q -l "$check/yosys.log" -p "read_verilog $rtl $root/syn/io_check_top.v \
        $root/rtl/cdc_fifo.v $root/rtl/cdc_unit_reset.v; \
        synth_ecp5 -nowidelut -top io_check_top -json $check/io_check.json" || failures=1
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf "$root/syn/wrasse.lpf" \
        --json "$check/io_check.json" --textcfg "$check/io_check.config" \
        --report "$check/report.json" --log "$check/nextpnr.log" --placer static --seed 1 \
        > /dev/null 2>&1 || failures=1
    python3 "$root/tb/io/io_check.py" "$check" || failures=1

    # the same check on a copy whose clk_tx misses timing must fail
    mkdir -p "$check/planted"
    cp "$check/io_check.config" "$check/planted/"
    sed "s/\(clk_tx': [0-9.]* MHz\) (PASS/\1 (FAIL/" "$check/nextpnr.log" \
        > "$check/planted/nextpnr.log"
    if python3 "$root/tb/io/io_check.py" "$check/planted" > "$check/planted.log" 2>&1; then
        echo "BAD  io_check.py passed a log with a failing clock"
        failures=1
    fi
    [ "$failures" -eq 0 ] && echo "io-check: pass" || echo "io-check: FAIL"
    exit "$failures"
fi

# PIN PLAN
python3 "$root/syn/pinplan.py" --check > "$out/pinplan.log" 2>&1
grep -q "all rules hold" "$out/pinplan.log" && echo "ok   pin plan" || {
    echo "BAD  pin plan, see $out/pinplan.log"; failures=$((failures + 1)); }
python3 "$root/syn/pinplan.py" --faults "$root/tests/cases/pinplan_faults.txt" \
    > "$out/pinplan_faults.log" 2>&1 && echo "ok   pin plan faults caught" || {
    echo "BAD  pin plan faults, see $out/pinplan_faults.log"; failures=$((failures + 1)); }
sim=python
WRASSE_IODB=/nonexistent python3 "$root/syn/pinplan.py" --check > "$out/pinplan_nodb.log" 2>&1
expect pinplan_without_database fail "$out/pinplan_nodb.log"

# ICARUS
sim=icarus
for bench in tb_io_prims tb_io_clocks tb_io_loopback tb_io_pll_range; do
    iverilog -g2005 -Wall -o "$out/$bench.vvp" -s "$bench" -I"$root/rtl" \
        "$root/tb/io/$bench.v" $delay $rtl $prims > "$out/$bench.build.log" 2>&1 || {
        echo "BAD  $bench does not build with Icarus"; failures=$((failures + 1)); continue; }
done
for run in "tb_io_prims pass" "tb_io_prims fail +bad_order" "tb_io_clocks pass" \
           "tb_io_clocks fail +wrong_upd" "tb_io_loopback pass" \
           "tb_io_loopback fail +corrupt" "tb_io_pll_range fail"; do
    set -- $run
    log="$out/icarus_$1_$2.log"
    vvp -n "$out/$1.vvp" ${3:-} > "$log" 2>&1
    expect "$1" "$2" "$log"
done

# HOST-SET INPUT DELAY
# The receiver steps a pair's DELAYF and the sampling point moves. With MOVE
# tied low the same case must fail.
sim=icarus
receiver="$root/rtl/lvds_rx_phy.v $root/rtl/link_rx.v $root/rtl/crc32_d16.v"
iverilog -g2005 -Wall -o "$out/tb_io_delay.vvp" -s tb_io_delay "$root/tb/io/tb_io_delay.v" \
    $delay $receiver $prims > "$out/tb_io_delay.build.log" 2>&1 || {
    echo "BAD  tb_io_delay does not build with Icarus"; failures=$((failures + 1)); }
vvp -n "$out/tb_io_delay.vvp" > "$out/icarus_tb_io_delay_pass.log" 2>&1
expect tb_io_delay pass "$out/icarus_tb_io_delay_pass.log"

mkdir -p "$out/planted"
sed 's/\.MOVE(delay_move\[pair\])/.MOVE(1'"'"'b0)/' "$root/rtl/lvds_rx_phy.v" > "$out/planted/lvds_rx_phy.v"
if cmp -s "$root/rtl/lvds_rx_phy.v" "$out/planted/lvds_rx_phy.v"; then
    echo "BAD  planted fault (MOVE tied low) did not apply"
    failures=$((failures + 1))
else
    iverilog -g2005 -Wall -o "$out/planted/tb_io_delay.vvp" -s tb_io_delay \
        "$root/tb/io/tb_io_delay.v" $delay "$out/planted/lvds_rx_phy.v" "$root/rtl/link_rx.v" \
        "$root/rtl/crc32_d16.v" $prims > "$out/planted/build.log" 2>&1
    vvp -n "$out/planted/tb_io_delay.vvp" > "$out/icarus_tb_io_delay_fail.log" 2>&1
    expect tb_io_delay fail "$out/icarus_tb_io_delay_fail.log"
fi

# LINK MODEL
# Samples inside the edge window must read random bits and those outside
# it clean ones, at taps of 20, 25 and 30 ps. A run repeats with its seed
# and changes with another. The bench expects a 310 ps window, so a run
# with the window off must fail.
edge="$root/tb/io/tb_io_edge.v $root/tb/top/tb_link_driver.v"
signature() {
    sed -n 's/^signature //p' "$1"
}

# edge_runs SIM COMMAND: the four runs of the link model bench
edge_runs() {
    sim=$1
    shift
    "$@" +edge_window_ps=310 +edge_seed=1 +delayf_tap_ps=20 +link_a_skew_ps=35,700,1500,5 \
        > "$out/${sim}_tb_io_edge_seed1.log" 2>&1
    expect tb_io_edge pass "$out/${sim}_tb_io_edge_seed1.log"
    grep -q "^DELAYF 127 taps at the plusarg: 2.540 ns" "$out/${sim}_tb_io_edge_seed1.log" \
        && echo "ok   $sim tb_io_edge takes +delayf_tap_ps" || {
        echo "BAD  $sim tb_io_edge did not take +delayf_tap_ps=20"; failures=$((failures + 1)); }
    "$@" +edge_window_ps=310 +edge_seed=1 > "$out/${sim}_tb_io_edge_again.log" 2>&1
    expect tb_io_edge pass "$out/${sim}_tb_io_edge_again.log"
    "$@" +edge_window_ps=310 +edge_seed=2 > "$out/${sim}_tb_io_edge_seed2.log" 2>&1
    expect tb_io_edge pass "$out/${sim}_tb_io_edge_seed2.log"
    first=$(signature "$out/${sim}_tb_io_edge_seed1.log")
    again=$(signature "$out/${sim}_tb_io_edge_again.log")
    other=$(signature "$out/${sim}_tb_io_edge_seed2.log")
    if [ -n "$first" ] && [ "$first" = "$again" ] && [ "$first" != "$other" ]; then
        echo "ok   $sim tb_io_edge repeats with seed 1 ($first) and differs with seed 2 ($other)"
    else
        echo "BAD  $sim tb_io_edge signatures: seed 1 '$first' and '$again', seed 2 '$other'"
        failures=$((failures + 1))
    fi
    "$@" +edge_window_ps=0 > "$out/${sim}_tb_io_edge_fail.log" 2>&1
    expect tb_io_edge fail "$out/${sim}_tb_io_edge_fail.log"
}

iverilog -g2005 -Wall -o "$out/tb_io_edge.vvp" -s tb_io_edge $edge $prims \
    > "$out/tb_io_edge.build.log" 2>&1 || {
    echo "BAD  tb_io_edge does not build with Icarus"; failures=$((failures + 1)); }
edge_runs icarus vvp -n "$out/tb_io_edge.vvp"

rm -rf "$out/vl_tb_io_edge"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_io_edge \
        -Mdir "$out/vl_tb_io_edge" -o sim -j 2 $edge $prims > "$out/tb_io_edge.verilator.log" 2>&1; then
    edge_runs verilator "$out/vl_tb_io_edge/sim"
else
    echo "BAD  tb_io_edge does not build with Verilator"
    failures=$((failures + 1))
fi

# VERILATOR
sim=verilator
for bench in tb_io_prims tb_io_clocks tb_io_loopback; do
    rm -rf "$out/vl_$bench"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl" \
        --top-module "$bench" -Mdir "$out/vl_$bench" -o sim -j 2 \
        "$root/tb/io/$bench.v" $delay $rtl $prims > "$out/$bench.verilator.log" 2>&1 || {
        echo "BAD  $bench does not build with Verilator"; failures=$((failures + 1)); continue; }
    "$out/vl_$bench/sim" > "$out/verilator_$bench.log" 2>&1
    expect "$bench" pass "$out/verilator_$bench.log"
done
"$out/vl_tb_io_loopback/sim" +corrupt > "$out/verilator_tb_io_loopback_fail.log" 2>&1
expect tb_io_loopback fail "$out/verilator_tb_io_loopback_fail.log"

if [ "$failures" -ne 0 ]; then
    echo "io: $failures failing checks"
    exit 1
fi
echo "io: all checks pass"
