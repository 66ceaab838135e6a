#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/verif/unit_cov
mkdir -p "$out"
failures=0

for tool in verilator python3 make cmp sed; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL unit_cov: $tool not found"
        exit 1
    fi
done

modules="cov_top cov_lane mult18_reg reset_tree reset_chain cdc_reset_sync"
for module in $modules; do
    if [ ! -f "$root/rtl/$module.v" ]; then
        echo "FAIL unit_cov: rtl/$module.v missing"
        exit 1
    fi
done

# Builds the testbench from the RTL in $1 into $2/tb.
build() {
    sources=""
    for name in $modules; do sources="$sources $1/$name.v"; done
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_unit_cov \
        -Mdir "$2/obj" -o "$2/tb" "$root/tb/unit_cov/tb_unit_cov.v" $sources \
        "$root/tb/prims/MULT18X18D.v" "$root/tb/prims/DP16KD.v" > "$2/build.txt" 2>&1
}

# Runs the build in $1 on the script in $2; returns 0 only on PASS.
simulate() {
    "$1/tb" +script="$2/script.txt" > "$1/log.txt" 2>&1
    verdict=$(grep -E "^(PASS|FAIL)" "$1/log.txt" | tail -n 1)
    [ -n "$verdict" ] || verdict="FAIL unit_cov: no verdict"
    echo "$verdict"
    case $verdict in PASS*) return 0 ;; *) return 1 ;; esac
}

# SCRIPTS FROM THE MODEL
mkdir -p "$out/cases" "$out/wrong"
if ! python3 "$root/tb/unit_cov/cov_cases.py" "$out/cases" ||
   ! python3 "$root/tb/unit_cov/cov_cases.py" "$out/wrong" --wrong > /dev/null; then
    echo "FAIL unit_cov: script generation"
    exit 1
fi

# DESIGN AS COMMITTED
mkdir -p "$out/design"
if build "$root/rtl" "$out/design"; then
    simulate "$out/design" "$out/cases" || failures=$((failures + 1))
    grep -E "^symbols|ERROR|^    " "$out/design/log.txt" | head -n 40
else
    echo "FAIL unit_cov: build (see $out/design/build.txt)"
    failures=$((failures + 1))
fi

# PLANTED FAULTS
# One flipped expected copy bit, then faults in copies of the RTL: partial sums
# wrapped at 36 bits, the stored covariance decayed for an invalid user, and an
# exponent that may not fall. Each must make the testbench fail.
if [ ! -x "$out/design/tb" ] || simulate "$out/design" "$out/wrong" > /dev/null ||
   ! grep -q "copy word (user, position)" "$out/design/log.txt"; then
    echo "FAIL unit_cov: a wrong expected word was not caught"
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
        echo "FAIL unit_cov fault $number ($module): the edit matched nothing"
        failures=$((failures + 1))
    elif build "$dir/rtl" "$dir" && simulate "$dir" "$out/cases" > /dev/null; then
        echo "FAIL unit_cov fault $number ($module: $expression) not caught"
        failures=$((failures + 1))
    else
        echo "caught fault $number ($module: $expression)"
    fi
done << 'EOF'
cov_lane|s/\$signed(sums_held\[83:42\]) + gauss_re6/$signed(sums_held[77:42]) + gauss_re6/
cov_top|s/request_lambda   <= fold_valid ? fold_lambda : 17'd0;/request_lambda   <= fold_lambda;/
cov_top|s/new_exponent <= length_over\[5:0\];/new_exponent <= (length_over[5:0] < exponent) ? exponent : length_over[5:0];/
EOF

if [ "$failures" -ne 0 ]; then
    echo "unit_cov: $failures failing groups"
    exit 1
fi
echo "unit_cov: all cases pass"
