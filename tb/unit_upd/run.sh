#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/verif/unit_upd
mkdir -p "$out"
failures=0

for tool in iverilog vvp python3 cmp sed; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL unit_upd: $tool not found"
        exit 1
    fi
done

modules="upd_top upd_engine upd_mac upd_ram upd_buffer upd_round_shift upd_rsqrt upd_rsqrt_table \
mult18_reg cdc_handshake cdc_unit_reset cdc_sync cdc_reset_sync"
for module in $modules; do
    if [ ! -f "$root/rtl/$module.v" ]; then
        echo "FAIL unit_upd: rtl/$module.v missing"
        exit 1
    fi
done

# Builds the testbench from the RTL in $1 into $2.
build() {
    sources=""
    for name in $modules; do sources="$sources $1/$name.v"; done
    iverilog -g2005 -Wall -o "$2/upd.vvp" -s tb_unit_upd "$root/tb/unit_upd/tb_unit_upd.v" $sources \
        "$root/tb/prims/MULT18X18D.v"
}

# Runs the build in $1 on the cases in $2; returns 0 only on PASS.
simulate() {
    read -r count fallbacks < "$2/counts.txt"
    vvp -n "$1/upd.vvp" +cases="$2/cases.hex" +count="$count" +fallbacks="$fallbacks" "$@" \
        > "$1/log.txt" 2>&1
    verdict=$(grep -E "^(PASS|FAIL)" "$1/log.txt" | tail -n 1)
    [ -n "$verdict" ] || verdict="FAIL unit_upd: no verdict"
    echo "$verdict"
    case $verdict in PASS*) return 0 ;; *) return 1 ;; esac
}

# CASES FROM THE MODEL
mkdir -p "$out/cases" "$out/wrong"
python3 "$root/tb/unit_upd/upd_cases.py" "$out/cases" > "$out/cases/counts.txt" &&
python3 "$root/tb/unit_upd/upd_cases.py" "$out/wrong" --wrong 0 > "$out/wrong/counts.txt"
if [ $? -ne 0 ]; then
    echo "FAIL unit_upd: case generation"
    exit 1
fi

# DESIGN AS COMMITTED
mkdir -p "$out/design"
if build "$root/rtl" "$out/design"; then
    simulate "$out/design" "$out/cases" || failures=$((failures + 1))
    grep -E "^(case|longest)|ERROR|^    " "$out/design/log.txt" | head -n 40
else
    echo "FAIL unit_upd: build"
    failures=$((failures + 1))
fi

# PLANTED FAULTS
# One flipped expected bit, then faults in copies of the RTL, run on the reset
# cases only. Each must make the testbench fail.
mkdir -p "$out/wrong-run"
cp "$out/design/upd.vvp" "$out/wrong-run/upd.vvp" 2> /dev/null
if simulate "$out/wrong-run" "$out/wrong" > /dev/null || ! grep -q "result word (case, word): 0 37" "$out/wrong-run/log.txt"; then
    echo "FAIL unit_upd: a wrong expected word was not caught"
    failures=$((failures + 1))
else
    echo "caught a wrong expected word"
fi

number=0
while IFS='|' read -r module expression; do
    number=$((number + 1))
    dir=$out/fault-$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for copy in $modules; do cp "$root/rtl/$copy.v" "$dir/rtl/"; done
    sed -i "$expression" "$dir/rtl/$module.v"
    if cmp -s "$root/rtl/$module.v" "$dir/rtl/$module.v"; then
        echo "FAIL unit_upd fault $number ($module): the edit matched nothing"
        failures=$((failures + 1))
    elif build "$dir/rtl" "$dir" && simulate "$dir" "$out/cases" +resets_only > /dev/null; then
        echo "FAIL unit_upd fault $number ($module: $expression) not caught"
        failures=$((failures + 1))
    else
        echo "caught fault $number ($module: $expression)"
    fi
done << 'EOF'
upd_top|s/if (rst_dp | in_src_hold | out_dst_hold) begin/if (rst_dp) begin/
upd_top|s/\.write_enable(upd_in_we \& ~upd_busy \& ~rst_dp)/.write_enable(upd_in_we)/
EOF

if [ "$failures" -ne 0 ]; then
    echo "unit_upd: $failures failing groups"
    exit 1
fi
echo "unit_upd: all cases pass"
