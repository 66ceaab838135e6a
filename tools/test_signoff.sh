#!/usr/bin/env bash
# usage: tools/test_signoff.sh   (BUILD sets the output folder)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BUILD:-$root/build}/impl/selftest
mkdir -p "$out"
cases=tests/cases/signoff
clocks=(--clock 'clk_dp=$glbnet$clk_dp$TRELLIS_IO_IN' --clock 'clk_upd=$glbnet$clk_upd$TRELLIS_IO_IN')
failures=0

# RUN ONE DESIGN
place() {
    name=$1
    shift
    yosys -q -l "$out/$name-yosys.log" -p "read_verilog $* $cases/crossing_top.v rtl/cdc_fifo.v \
        rtl/cdc_sync.v rtl/cdc_unit_reset.v rtl/cdc_reset_sync.v; synth_ecp5 -nowidelut -top crossing_top -json $out/$name.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name.json" --lpf $cases/crossing.lpf \
        --placer static --seed 1 --report "$out/$name-report.json" --sdf "$out/$name.sdf" \
        --log "$out/$name-pnr.log" --quiet
}

timing() {
    python3 tools/timing_report.py "${clocks[@]}" --lpf "${lpf:-$cases/crossing.lpf}" \
        --report "${report:-$out/good-report.json}" --log "${log:-$out/good-pnr.log}" \
        --sdf "${sdf:-$out/good.sdf}" > "$out/last.txt" 2>&1
}

crossings() {
    python3 tools/cdc_check.py "${clocks[@]}" --netlist "${netlist:-$out/good.json}" \
        --report "${report:-$out/good-report.json}" --log "${log:-$out/good-pnr.log}" \
        --sdf "${sdf:-$out/good.sdf}" > "$out/last.txt" 2>&1
}

# Each case names the check, whether it must pass, and a phrase of the expected message.
expect() {
    label=$1 want=$2 phrase=$3
    shift 3
    if "$@"; then got=pass; else got=fail; fi
    if [ "$got" != "$want" ] || ! grep -qF -- "$phrase" "$out/last.txt"; then
        echo "FAIL  $label: $got, expected $want with '$phrase'"
        sed 's/^/      /' "$out/last.txt" | tail -n 5
        failures=$((failures + 1))
    else
        echo "ok    $label ($got)"
    fi
}

place good
place unsynchronized -DUNSYNCHRONIZED
place glitchy -DGLITCHY_RESET
place decoded -DDECODED_LEVEL

# GOOD DESIGN
expect "timing of the good design" pass "All 2 clocks meet" timing
expect "crossings of the good design" pass "within their bounds" crossings

# BAD DESIGN AND INPUTS
netlist=$out/unsynchronized.json sdf=$out/unsynchronized.sdf report=$out/unsynchronized-report.json \
    log=$out/unsynchronized-pnr.log expect "register crossing without synchronizer" fail \
    "unclassified crossing clk_dp -> clk_upd" crossings

netlist=$out/glitchy.json sdf=$out/glitchy.sdf report=$out/glitchy-report.json \
    log=$out/glitchy-pnr.log expect "logic before an asynchronous reset assertion" fail \
    "logic or a pin before an asynchronous reset assertion" crossings

netlist=$out/decoded.json sdf=$out/decoded.sdf report=$out/decoded-report.json \
    log=$out/decoded-pnr.log expect "logic before a level synchronizer" fail \
    "logic between the source and its level synchronizer" crossings

awk '/INTERCONNECT/ && /sync_wr_gray\.meta[^ ]*\/(M|DI) / && !done { sub(/\([0-9.:]+\) \([0-9.:]+\)\)$/, "(20000:20000:20000) (20000:20000:20000))"); done = 1 } { print }' \
    "$out/good.sdf" > "$out/slow_gray.sdf"
sdf=$out/slow_gray.sdf expect "Gray pointer routed too long" fail "against 8.000 ns" crossings

grep -v "Max frequency for clock.*clk_upd" "$out/good-pnr.log" > "$out/no_upd.log"
log=$out/no_upd.log expect "clock missing from the log" fail "in the report, not in the log" timing

{ cat $cases/crossing.lpf; echo 'FREQUENCY NET "clk_extra" 50 MHZ;'; } > "$out/extra.lpf"
lpf=$out/extra.lpf expect "LPF clock never timed" fail "LPF clock clk_extra" timing

sed 's/Max frequency for clock\(.*clk_dp.*\) MHz (PASS/Max frequency for clock\1 MHz (MAYBE/' \
    "$out/good-pnr.log" > "$out/garbled.log"
log=$out/garbled.log expect "unparsed log line" fail "unparsed line" timing

python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['critical_paths']; \
json.dump(r, open(sys.argv[2], 'w'))" "$out/good-report.json" "$out/no_paths.json"
report=$out/no_paths.json expect "report without critical paths" fail "no critical_paths section" timing

sdf=$out/missing.sdf expect "missing SDF" fail "No such file" crossings

# RELEASE SUMMARY
python3 tools/test_release_summary.py "$out/release" || failures=$((failures + 1))

echo "$failures case(s) failed"
[ "$failures" -eq 0 ]
