#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/txfifo
mkdir -p "$out"
failures=0
common="$root/rtl/link_fetch.v $root/rtl/crc32_d16.v $root/rtl/cdc_fifo.v $root/rtl/cdc_sync.v \
    $root/rtl/cdc_unit_reset.v"

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# CASES
# 0 read side stalled, 1 clk_tx resets in a symbol, 2 basis frames at resets,
# 3 clk_tx reset in a trailer, 4 read side slowed, then stalled with sparse words
run_cases() {
    fifo=$1
    transmitter=$2
    tag=$3
    shift 3
    iverilog -g2005 -Wall -o "$out/$tag.vvp" -s tb_txfifo "$root/tb/txfifo/tb_txfifo.v" \
        "$fifo" "$transmitter" $common
    for case in "$@"; do
        rm -f "$out/$tag-$case.log"
        vvp -n "$out/$tag.vvp" +case="$case" +log="$out/$tag-$case.log" > "$out/$tag-$case.txt" 2>&1 || true
        python3 "$root/tb/txfifo/check.py" "$case" "$out/$tag-$case.log" || fail "case $case"
    done
}

run_cases "$root/rtl/link_tx_fifo.v" "$root/rtl/link_tx.v" txfifo 0 1 2 3 4

# CROSSING DEPTH
# Both units joined as wrasse_top joins them, synthesized as for the device.
# No register of one link may be more than two LUTs from the other link's
# flags.
depth() {
    tag=$1
    fifo=$2
    yosys -q -l "$out/$tag-yosys.log" -p "read_verilog $fifo $root/rtl/link_tx.v $common \
        $root/tb/txfifo/txfifo_pair.v; synth_ecp5 -nowidelut -top txfifo_pair -json $out/$tag.json" \
        > /dev/null 2>&1 || { echo "yosys failed, see $out/$tag-yosys.log"; return 1; }
    python3 "$root/tb/txfifo/cross_depth.py" "$out/$tag.json"
}
depth pair "$root/rtl/link_tx_fifo.v" || fail "crossing depth"

# PLANTED FAULTS
# Each fault must fail the case named with it: no abort close on a cut, no
# cut when a unit reset clears an open symbol, no quiet time for basis
# frames, no cut when a hold clears an open basis frame, a quiet time of a
# symbol frame without its trailer, and a refusal limit one entry too high.
planted="$out/planted"
mkdir -p "$planted"
plant() {
    name=$1
    file=$2
    pattern=$3
    case=$4
    cp "$root/rtl/link_tx_fifo.v" "$root/rtl/link_tx.v" "$planted/"
    sed "$pattern" "$root/rtl/$file" > "$planted/$file"
    if cmp -s "$root/rtl/$file" "$planted/$file"; then
        fail "planted fault $name did not apply"
        return
    fi
    before=$failures
    run_cases "$planted/link_tx_fifo.v" "$planted/link_tx.v" "planted-$name" "$case" \
        > "$planted/$name.txt" 2>&1 || true
    failures=$before
    if grep -q "^FAIL case $case" "$planted/$name.txt"; then
        echo "planted fault $name caught: $(grep '^FAIL' "$planted/$name.txt" | head -1)"
    else
        fail "planted fault $name was not caught"
    fi
}

plant no_close link_tx_fifo.v \
    's/assign sample_push    = accepted | (cut \& symbol_open \& ~hold_any);/assign sample_push    = accepted;/' 0
plant no_clear_cut link_tx_fifo.v \
    's/(sample_wr_en \& refused) | (symbol_open \& cleared)/sample_wr_en \& refused/' 1
plant no_quiet link_tx.v 's/& basis_whole & ~quiet;/\& basis_whole;/' 2
plant no_basis_cut link_tx_fifo.v 's/(basis_open \& basis_wr_hold)/1'"'"'b0/' 2
plant short_quiet link_tx.v 's/QUIET_WORDS = 8 + 516 \* BLOCKS + 8;/QUIET_WORDS = 8 + 516 * BLOCKS;/' 3
plant high_limit link_tx_fifo.v "s/sample_wr_level >= 11'd1020/sample_wr_level >= 11'd1021/" 4

# Without the keep attribute synthesis merges the refusal registers of the
# two links into one pair, which feeds the other link through four LUTs.
sed 's/(\* keep \*)//' "$root/rtl/link_tx_fifo.v" > "$planted/link_tx_fifo.v"
if cmp -s "$root/rtl/link_tx_fifo.v" "$planted/link_tx_fifo.v"; then
    fail "planted fault merged did not apply"
elif depth planted-merged "$planted/link_tx_fifo.v" > "$planted/merged.txt" 2>&1; then
    fail "planted fault merged was not caught"
else
    echo "planted fault merged caught: $(grep -m 1 '^FAIL' "$planted/merged.txt")"
fi

if [ "$failures" -ne 0 ]; then
    echo "txfifo: $failures failing checks"
    exit 1
fi
echo "txfifo: all checks pass"
