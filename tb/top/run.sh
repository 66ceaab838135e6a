#!/bin/sh
# Usage: tb/top/run.sh [CASE ...], where CASE is one of the cases of
# tests/cases/top/cases.json, xcheck, planted, coverage, ci (the default:
# smoke, faults, resets, firstaccess, checksum, delay, residual, burst,
# crclast, dpreset, lostfold, scan, flash, powerup, xcheck, planted and coverage) or more
# (lock, clockloss, power, txfull, skips, basisloss and fullrange, which the
# release runs).
# DUT=tb_standin runs
# the cases against the replaying stand-in instead of wrasse_top, and REUSE=1
# keeps an existing simulator build although sources have changed since.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/tbtop
dut=${DUT:-wrasse_top}
mkdir -p "$out"
failures=0

bench="$root/tb/top/tb_top.v $root/tb/top/tb_link_driver.v $root/tb/top/tb_link_monitor.v
       $root/tb/top/tb_reset_probe.v $root/tb/top/tb_access_probe.v $root/tb/top/tb_return_watch.v
       $root/tb/top/tb_trailer_probe.v $root/tb/top/tb_lock_probe.v $root/tb/spi_nor/spi_nor.v"
prims=$(ls "$root"/tb/prims/*.v)
probes=""
mclk=""
if [ "$dut" = wrasse_top ]; then
    rtl=$(ls "$root"/rtl/*.v)
    probes="-DRESET_PROBES -I$root/tb/top"
    # the MCLK ball of the flash port's USRMCLK model
    mclk="-DFLASH_MCLK=dut.flash.clock_out.mclk"
else
    rtl="$root/tb/top/$dut.v $(ls "$root"/rtl/*.v | grep -v '/wrasse_top\.v$')"
fi
flags="--timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN"

# build TONES MIN_SPACING: Verilator binary with FIFO probes and line coverage
build() {
    dir="$out/vl_${dut}_$1_$2"
    mkdir -p "$dir"
    stamp="$dir/sim"
    [ -n "${REUSE:-}" ] && [ -x "$stamp" ] && return 0
    if [ -x "$stamp" ] && [ -z "$(find $bench $rtl $prims "$root/tb/top/fifo_probes.py" "$root/tb/top/reset_probes.vh" \
            -newer "$stamp" 2>/dev/null)" ]; then
        return 0
    fi
    echo "building $dut with TONES=$1 MIN_SPACING=$2 in $dir"
    verilator --json-only $flags --top-module tb_top -GTONES="$1" -GMIN_SPACING="$2" \
        -DDUT="$dut" -I"$root/rtl" --Mdir "$dir/tree" --json-only-output "$dir/tree.json" \
        $bench $rtl $prims > "$dir/tree.log" 2>&1 || { echo "BAD  hierarchy dump, see $dir/tree.log"; return 1; }
    python3 "$root/tb/top/fifo_probes.py" "$dir/tree.json" --out "$dir/fifo_probes.vh" \
        > "$dir/probes.log" 2>&1 || { echo "BAD  FIFO probes, see $dir/probes.log"; return 1; }
    verilator --binary $flags --coverage-line --top-module tb_top -GTONES="$1" -GMIN_SPACING="$2" \
        -DDUT="$dut" -DFIFO_PROBES $probes $mclk -I"$root/rtl" -I"$dir" --Mdir "$dir/obj" -o ../sim -j 4 \
        $bench $rtl $prims > "$dir/build.log" 2>&1 || { echo "BAD  Verilator build, see $dir/build.log"; return 1; }
}

# simulate CASE [START]: prepare, build, run and check one case, or one run
# of its list of starts
simulate() {
    case_name=$1
    name=$1${2:+_$2}
    run="$out/$name"
    rm -rf "$run"
    python3 "$root/tb/top/prepare.py" "$case_name" --out "$run" ${2:+--start $2} \
        > "$out/$name.prepare.log" 2>&1 || {
        echo "BAD  $name: vectors, see $out/$name.prepare.log"; return 1; }
    set -- $(python3 -c "import json,sys; b=json.load(open(sys.argv[1])); \
        print(b['tones'], b['min_spacing'], ' '.join(b['plusargs']))" "$run/bench.json")
    tones=$1; spacing=$2; shift 2
    build "$tones" "$spacing" || return 1
    extra=""
    if [ "$dut" != wrasse_top ]; then
        extra="+standin_symbols_a=$run/vectors/link_a_symbols.hex
               +standin_symbols_b=$run/vectors/link_b_symbols.hex
               +standin_symbol_index=$run/standin_index.hex
               +standin_bases_a=$run/vectors/link_a_bases.hex
               +standin_bases_b=$run/vectors/link_b_bases.hex
               +standin_symbol_frames=$(python3 -c "import json,sys; print(len(json.load(open(sys.argv[1]))['expected']['a']['symbols']))" "$run/bench.json")
               +standin_basis_frames=$(python3 -c "import json,sys; print(len(json.load(open(sys.argv[1]))['expected']['a']['bases']))" "$run/bench.json")"
    fi
    start=$(date +%s)
    "$out/vl_${dut}_${tones}_${spacing}/sim" +script="$run/script.txt" +host="$run/host.hex" \
        +link_a_in="$run/link_a_in.hex" +link_b_in="$run/link_b_in.hex" \
        +link_a_marks="$run/marks_a.txt" +link_b_marks="$run/marks_b.txt" \
        +link_a_times="$run/times_a.txt" +link_b_times="$run/times_b.txt" \
        +link_a_out="$run/out_a.txt" +link_b_out="$run/out_b.txt" \
        +responses="$run/responses.txt" +report="$run/report.txt" \
        +verilator+coverage+file+"$run/coverage.dat" "$@" $extra > "$run/sim.log" 2>&1
    status=$?
    echo "$(( $(date +%s) - start )) s wall clock" >> "$run/sim.log"
    if [ $status -ne 0 ] || ! grep -q "^PASS tb_top" "$run/sim.log"; then
        echo "BAD  $name: testbench failed, see $run/sim.log"
        grep "FAIL" "$run/sim.log" | head -5
        status=1
    fi
    registers=""
    [ "$dut" != wrasse_top ] && registers="--no-registers"
    python3 "$root/tb/top/check.py" "$run" $registers > "$run/check.log" 2>&1 || {
        echo "BAD  $name: checker failed, see $run/check.log"
        grep "FAIL" "$run/check.log" | head -8
        status=1; }
    [ $status -eq 0 ] && echo "ok   $name ($(tail -1 "$run/sim.log"))"
    return $status
}

# powerup: the power-up case once for each of its register start values.
# simulate sets start and status, so the loop has names of its own.
powerup() {
    power_status=0
    power_starts=$(python3 -c "import json,sys; print(len(json.load(open(sys.argv[1]))['powerup']['starts']))" \
        "$root/tests/cases/top/cases.json") || return 1
    power_start=0
    while [ "$power_start" -lt "$power_starts" ]; do
        simulate powerup "$power_start" || power_status=1
        power_start=$((power_start + 1))
    done
    return $power_status
}

# xcheck: short four-state run in Icarus
xcheck() {
    run="$out/xcheck"
    rm -rf "$run"
    python3 "$root/tb/top/prepare.py" xcheck --out "$run" > "$out/xcheck.prepare.log" 2>&1 || {
        echo "BAD  xcheck: vectors, see $out/xcheck.prepare.log"; return 1; }
    spacing=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['min_spacing'])" "$run/bench.json")
    iverilog -g2005 -o "$run/sim.vvp" -s tb_top -DDUT="$dut" $mclk -Ptb_top.MIN_SPACING="$spacing" \
        -I"$root/rtl" $bench $rtl $prims > "$run/build.log" 2>&1 || {
        echo "BAD  xcheck: Icarus build, see $run/build.log"; return 1; }
    status=0
    for plant in "" "+xcheck_plant"; do
        log="$run/sim${plant:+_planted}.log"
        start=$(date +%s)
        vvp -n "$run/sim.vvp" +xcheck $plant +script="$run/script.txt" +host="$run/host.hex" \
            +link_a_in="$run/link_a_in.hex" +link_b_in="$run/link_b_in.hex" \
            +responses="$run/responses.txt" +timeout_us=2000 > "$log" 2>&1
        echo "$(( $(date +%s) - start )) s wall clock" >> "$log"
        if [ -z "$plant" ]; then
            if grep -q "^PASS tb_top" "$log" && grep -q "power-up reset over" "$log" \
                    && ! grep -q "FAIL\|ERROR" "$log"; then
                echo "ok   xcheck ($(grep 'four-state' "$log"), $(tail -1 "$log"))"
            else
                echo "BAD  xcheck, see $log"; grep FAIL "$log" | head -5; status=1
            fi
        elif grep -q "unknown control output" "$log"; then
            echo "ok   xcheck fails as it must on a planted unknown output"
        else
            echo "BAD  xcheck missed a planted unknown output, see $log"; status=1
        fi
    done
    return $status
}

# Each planted expectation must make the checker fail on a finished case.
plant_checks() {
    name=$1
    shift
    [ -f "$out/$name/check.json" ] || { echo "BAD  planted: run $name first"; status=1; return; }
    for plant in "$@"; do
        if python3 "$root/tb/top/check.py" "$out/$name" --plant "$plant" \
                > "$out/$name/plant_$plant.log" 2>&1; then
            echo "BAD  $name: checker passed with $plant planted"; status=1
        else
            echo "ok   $name: checker fails with $plant planted"
        fi
    done
}

# planted: every checker must fail on a planted fault in its expected data
planted() {
    status=0
    run="$out/smoke"
    sim=$(ls -t "$out"/vl_${dut}_64_*/sim 2>/dev/null | head -1)
    if [ -z "$sim" ] || [ ! -f "$run/script.txt" ]; then
        echo "BAD  planted: run smoke first"; status=1
    else
        "$sim" +plant_status +stop_on_fail +script="$run/script.txt" +host="$run/host.hex" \
            +link_a_in="$run/link_a_in.hex" +link_b_in="$run/link_b_in.hex" \
            > "$out/plant_status.log" 2>&1
        if grep -q "FAIL: response status" "$out/plant_status.log"; then
            echo "ok   response check fails on a planted status"
        else
            echo "BAD  response check missed a planted status, see $out/plant_status.log"
            status=1
        fi
    fi
    # The scan results, the taps after the clock loss and the relock limit
    plant_checks scan scan-centre scan-delay relock
    # The residual registers and the trailer after a lost fold
    plant_checks lostfold residual-figures lost-trailer
    # A verified flash byte and the refused golden erase
    plant_checks flash flash-verify flash-golden
    for name in smoke faults; do
        plant_checks "$name" symbol-word trailer-word basis-word missing-frame counter latency \
            fifo-depth response
    done
    return $status
}

# coverage: line coverage of rtl/ from the CI runs
coverage() {
    files=""
    for name in smoke faults resets firstaccess checksum delay residual burst crclast dpreset lostfold \
            scan flash; do
        [ -f "$out/$name/coverage.dat" ] && files="$files $out/$name/coverage.dat"
    done
    [ -n "$files" ] || { echo "BAD  coverage: no coverage data, run the CI cases first"; return 1; }
    verilator_coverage --write "$out/coverage.dat" $files > "$out/coverage.log" 2>&1 || {
        echo "BAD  coverage merge, see $out/coverage.log"; return 1; }
    python3 "$root/tb/top/coverage.py" "$out/coverage.dat" --root "$root" \
        | tee "$out/coverage.txt"
}

[ $# -ge 1 ] || set -- ci
for name in "$@"; do
    case "$name" in
        ci)
            # Smoke builds the simulator beside the Icarus run, and the other
            # cases then run in three lanes of about 400 s each (runs/ci), one
            # core each.
            sh "$0" xcheck > "$out/lane_0.log" 2>&1 &
            lane_0=$!
            sh "$0" smoke || failures=$((failures + 1))
            sh "$0" faults burst delay flash > "$out/lane_1.log" 2>&1 &
            lane_1=$!
            sh "$0" resets residual crclast firstaccess > "$out/lane_2.log" 2>&1 &
            lane_2=$!
            sh "$0" scan dpreset lostfold checksum powerup > "$out/lane_3.log" 2>&1 &
            lane_3=$!
            for lane in $lane_0 $lane_1 $lane_2 $lane_3; do
                wait $lane || failures=$((failures + 1))
            done
            cat "$out/lane_0.log" "$out/lane_1.log" "$out/lane_2.log" "$out/lane_3.log"
            sh "$0" planted coverage || failures=$((failures + 1)) ;;
        more) sh "$0" lock clockloss power txfull skips basisloss fullrange \
                  || failures=$((failures + 1)) ;;
        smoke|faults|resets|lock|clockloss|power|full|firstaccess|checksum|delay|txfull|skips|basisloss\
        |residual|burst|crclast|dpreset|lostfold|fullrange|scan|flash)
            simulate "$name" || failures=$((failures + 1)) ;;
        xcheck) xcheck || failures=$((failures + 1)) ;;
        powerup) powerup || failures=$((failures + 1)) ;;
        planted) planted || failures=$((failures + 1)) ;;
        coverage) coverage || failures=$((failures + 1)) ;;
        *) echo "unknown case $name"; failures=$((failures + 1)) ;;
    esac
done
if [ $failures -ne 0 ]; then
    echo "top: $failures failing"
    exit 1
fi
echo "top: all pass"
