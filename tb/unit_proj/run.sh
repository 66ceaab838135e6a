#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/verif/unit_proj
mkdir -p "$out"
failures=0

for tool in verilator python3 make cmp sed sort comm; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL unit_proj: $tool not found"
        exit 1
    fi
done

modules="proj_top proj_lane proj_fork proj_mult mult18_reg reset_tree reset_chain cdc_reset_sync"
for module in $modules; do
    if [ ! -f "$root/rtl/$module.v" ]; then
        echo "FAIL unit_proj: rtl/$module.v missing"
        exit 1
    fi
done

# Builds the testbench from the RTL in $1 into $2/tb with TONES = $3.
build() {
    sources=""
    for name in $modules; do sources="$sources $1/$name.v"; done
    mkdir -p "$2"
    verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
        -GTONES="$3" --top-module tb_unit_proj -Mdir "$2/obj" -o "$2/tb" \
        "$root/tb/unit_proj/tb_unit_proj.v" $sources "$root/tb/prims/MULT18X18D.v" > "$2/build.txt" 2>&1
}

# Runs the build in $1 on the script in $2 and checks the record against the
# expectation; returns 0 only if the testbench, the stream, residual and
# margin checks all pass.
simulate() {
    rm -f "$1/observed.txt"
    "$1/tb" +script="$2/script.txt" +observed="$1/observed.txt" > "$1/log.txt" 2>&1
    python3 "$root/tb/unit_proj/proj_cases.py" check "$2" --observed "$1/observed.txt" \
        > "$1/check.txt" 2>&1
    grep -E "ERROR" "$1/log.txt" "$1/check.txt" | sed 's/^[^:]*://' | sort > "$1/errors.txt"
    testbench=$(grep -E "^(PASS|FAIL)" "$1/log.txt" | tail -n 1)
    streams=$(grep -E "^(PASS|FAIL) unit_proj streams" "$1/check.txt" | tail -n 1)
    residual=$(grep -E "^(PASS|FAIL) unit_proj residual" "$1/check.txt" | tail -n 1)
    margin=$(grep -E "^(PASS|FAIL) unit_proj margin" "$1/check.txt" | tail -n 1)
    [ -n "$testbench" ] || testbench="FAIL unit_proj: no testbench verdict"
    [ -n "$streams" ] || streams="FAIL unit_proj: no stream verdict"
    [ -n "$residual" ] || residual="FAIL unit_proj: no residual verdict"
    [ -n "$margin" ] || margin="FAIL unit_proj: no margin verdict"
    echo "$testbench"
    echo "$streams"
    echo "$residual"
    echo "$margin"
    case "$testbench $streams $residual $margin" in *FAIL*) return 1 ;; *) return 0 ;; esac
}

# Prints the cycle table and the errors of the run in $1.
summary() {
    sed -n '/^cycles from/,/^ERROR\|^PASS\|^FAIL/p' "$1/check.txt" | grep -v -E "^(ERROR|PASS|FAIL)"
    cat "$1/errors.txt"
}

# SCRIPTS AND EXPECTATIONS
mkdir -p "$out/short" "$out/full" "$out/wrong" "$out/factor" "$out/self-test"
if ! python3 "$root/tb/unit_proj/proj_cases.py" gen "$out/short" --tones 64 ||
   ! python3 "$root/tb/unit_proj/proj_cases.py" gen "$out/full" --tones 768 --full ||
   ! python3 "$root/tb/unit_proj/proj_cases.py" gen "$out/wrong" --tones 64 --wrong ||
   ! python3 "$root/tb/unit_proj/proj_cases.py" gen "$out/factor" --tones 64 --factor 1; then
    echo "FAIL unit_proj: script generation"
    exit 1
fi

# CHECKER SELF-TEST
python3 "$root/tb/unit_proj/proj_cases.py" self-test "$out/self-test" --tones 64 > "$out/self-test/log.txt" 2>&1
cat "$out/self-test/log.txt"
grep -q "^PASS unit_proj checker self-test" "$out/self-test/log.txt" || failures=$((failures + 1))

# DESIGN AS COMMITTED
# TONES 64 for the short script, 768 for the symbols at the in-frame rate.
if build "$root/rtl" "$out/design" 64; then
    simulate "$out/design" "$out/short" || failures=$((failures + 1))
    summary "$out/design"
else
    echo "FAIL unit_proj: build (see $out/design/build.txt)"
    failures=$((failures + 1))
fi
if build "$root/rtl" "$out/design768" 768; then
    simulate "$out/design768" "$out/full" || failures=$((failures + 1))
    summary "$out/design768"
else
    echo "FAIL unit_proj: build with TONES 768"
    failures=$((failures + 1))
fi

# PLANTED FAULTS
# A flipped expected sample, then faults in copies of the RTL. Each must add an
# error that the committed design does not show.
mkdir -p "$out/wrong-run"
cp "$out/design/tb" "$out/wrong-run/tb" 2> /dev/null
simulate "$out/wrong-run" "$out/wrong" > /dev/null
if comm -13 "$out/design/errors.txt" "$out/wrong-run/errors.txt" | grep -q "txb frame"; then
    echo "caught a wrong expected sample"
else
    echo "FAIL unit_proj: a wrong expected sample was not caught"
    failures=$((failures + 1))
fi

# The factor 1 in place of 4 on E_c, checked against the same record.
mkdir -p "$out/factor-run"
python3 "$root/tb/unit_proj/proj_cases.py" check "$out/factor" --observed "$out/design/observed.txt" \
    > "$out/factor-run/check.txt" 2>&1
grep -h -E "ERROR" "$out/factor-run/check.txt" | sort > "$out/factor-run/errors.txt"
if comm -13 "$out/design/errors.txt" "$out/factor-run/errors.txt" | grep -q -E "trailer|energy"; then
    echo "caught the factor 1 on E_c"
else
    echo "FAIL unit_proj: the factor 1 on E_c was not caught"
    failures=$((failures + 1))
fi

# A b FIFO bound one lower than the specified one, and a margin above the
# 94.7 cycles that the late burst leaves, checked against the same record.
for limit in "--bound 233" "--margin 95"; do
    name=$(echo "$limit" | tr -d ' -')
    mkdir -p "$out/$name-run"
    python3 "$root/tb/unit_proj/proj_cases.py" check "$out/short" --observed "$out/design/observed.txt" \
        $limit > "$out/$name-run/check.txt" 2>&1
    grep -h -E "ERROR" "$out/$name-run/check.txt" | sort > "$out/$name-run/errors.txt"
    if comm -13 "$out/design/errors.txt" "$out/$name-run/errors.txt" | grep -q -E "b FIFO|margin"; then
        echo "caught the record against $limit"
    else
        echo "FAIL unit_proj: the record passed against $limit"
        failures=$((failures + 1))
    fi
done

number=0
while IFS='|' read -r module expression; do
    number=$((number + 1))
    dir=$out/fault-$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for copy in $modules; do cp "$root/rtl/$copy.v" "$dir/rtl/"; done
    sed -i "$expression" "$dir/rtl/$module.v"
    if cmp -s "$root/rtl/$module.v" "$dir/rtl/$module.v"; then
        echo "FAIL unit_proj fault $number ($module): the edit matched nothing"
        failures=$((failures + 1))
        continue
    fi
    if build "$dir/rtl" "$dir" 64; then
        simulate "$dir" "$out/short" > /dev/null
    else
        echo "build failed" > "$dir/errors.txt"
    fi
    if [ -n "$(comm -13 "$out/design/errors.txt" "$dir/errors.txt")" ]; then
        echo "caught fault $number ($module: $expression)"
    else
        echo "FAIL unit_proj fault $number ($module: $expression) not caught"
        failures=$((failures + 1))
    fi
done << 'EOF'
proj_top|s/request_token <= {KIND_ABORT, 34'd0};/request_token <= {KIND_END, 34'd0};/
proj_top|s/{KIND_START, 2'b00, 4'h1, 3'b000, record_bypass\[reorder_tag\]/{KIND_START, 2'b00, 4'h1, 3'b000, 1'b0/
proj_top|s/2'd1:    initial_word = {18'sd0, 18'sd11585};/2'd1:    initial_word = {18'sd0, -18'sd11585};/
proj_top|s/if (sym_start \&\& !proj_bypass)$/if (1'b0)/
proj_top|s/link_round = (value >>> 1)/link_round = (value >> 1)/
EOF

if [ "$failures" -ne 0 ]; then
    echo "unit_proj: $failures failing groups"
    exit 1
fi
echo "unit_proj: all cases pass"
