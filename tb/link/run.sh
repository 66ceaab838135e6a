#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/link
mkdir -p "$out"
failures=0
common="$root/rtl/crc32_d16.v $root/rtl/cdc_fifo.v $root/rtl/cdc_sync.v $root/rtl/cdc_unit_reset.v"

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# CRC CHECK VALUE
iverilog -g2005 -Wall -o "$out/tb_crc32.vvp" -s tb_crc32 "$root/tb/link/tb_crc32.v" "$root/rtl/crc32_d16.v"
vvp -n "$out/tb_crc32.vvp" > "$out/crc32.txt" 2>&1 || true
cat "$out/crc32.txt"
grep -q "^PASS" "$out/crc32.txt" || fail crc32

# RECEIVER CASES
python3 "$root/tb/link/rx_cases.py" gen --check || fail "committed cases"

run_rx() {
    rtl=$1
    tag=$2
    shift 2
    for case in "$@"; do
        set -- $(python3 "$root/tb/link/rx_cases.py" params "$case")
        image="$out/$tag-rx-$1-$2.vvp"
        if [ ! -f "$image" ]; then
            iverilog -g2005 -Wall -o "$image" -s tb_link_rx -P tb_link_rx.BLOCKS="$1" \
                -P tb_link_rx.MIN_SPACING="$2" "$root/tb/link/tb_link_rx.v" \
                "$root/rtl/link_rx_fifo.v" "$rtl" $common
        fi
        rm -f "$out/$tag-$case.log"
        vvp -n "$image" +stim="$root/tests/cases/link/rx_$case.hex" +log="$out/$tag-$case.log" \
            > "$out/$tag-$case.txt" 2>&1 || true
        python3 "$root/tb/link/rx_cases.py" check "$case" "$out/$tag-$case.log" || fail "$case"
    done
}

rm -f "$out"/rx-rx-*.vvp
run_rx "$root/rtl/link_rx.v" rx $(python3 "$root/tb/link/rx_cases.py" list)

# LOOPBACK
python3 "$root/tb/link/loop_cases.py" gen --check || fail "committed loop cases"

run_loop() {
    tx=$1
    tag=$2
    iverilog -g2005 -Wall -o "$out/$tag-loop.vvp" -s tb_link_loop "$root/tb/link/tb_link_loop.v" \
        "$root/rtl/link_tx_fifo.v" "$root/rtl/link_fetch.v" "$tx" "$root/rtl/link_rx_fifo.v" "$root/rtl/link_rx.v" $common
    for case in $(python3 "$root/tb/link/loop_cases.py" list); do
        rm -f "$out/$tag-loop-$case.log"
        vvp -n "$out/$tag-loop.vvp" +stim="$root/tests/cases/link/loop_$case.hex" \
            +log="$out/$tag-loop-$case.log" > "$out/$tag-loop-$case.txt" 2>&1 || true
        python3 "$root/tb/link/loop_cases.py" check "$case" "$out/$tag-loop-$case.log" || fail "loop $case"
    done
}

run_loop "$root/rtl/link_tx.v" tx

# PLANTED FAULTS
# A receiver that ignores its CRC verdict must fail the error case, a
# transmitter that swaps I and Q must fail the loopback, and so must one
# that sends ABT in place of the trailer after an abort in the last block.
planted="$out/planted"
mkdir -p "$planted"
sed 's/is_eof & crc_ok;/is_eof;/' "$root/rtl/link_rx.v" > "$planted/link_rx.v"
sed 's/position\[0\] ? sample\[15:0\] : sample\[31:16\]/position[0] ? sample[31:16] : sample[15:0]/' \
    "$root/rtl/link_tx.v" > "$planted/link_tx.v"
sed 's/if (trailer_next)$/if (trailer_next \& ~padding)/' "$root/rtl/link_tx.v" > "$planted/link_trailer.v"
before=$failures
for unit in rx tx trailer; do
    source=link_tx.v
    [ "$unit" = rx ] && source=link_rx.v
    if cmp -s "$root/rtl/$source" "$planted/link_$unit.v"; then
        echo "FAIL planted fault in link_$unit did not apply" > "$planted/result-$unit.txt"
        continue
    fi
    rm -f "$planted/result-$unit.txt"
    if [ "$unit" = rx ]; then
        rm -f "$out"/planted-rx-*.vvp
        run_rx "$planted/link_rx.v" planted errors > "$planted/result-$unit.txt" 2>&1 || true
    else
        run_loop "$planted/link_$unit.v" "planted-$unit" > "$planted/result-$unit.txt" 2>&1 || true
    fi
done
failures=$before
for unit in rx tx trailer; do
    if grep -q "^FAIL \(errors\|loop\)" "$planted/result-$unit.txt"; then
        echo "planted fault in link_$unit caught: $(grep '^FAIL' "$planted/result-$unit.txt" | head -1)"
    else
        fail "planted fault in link_$unit was not caught"
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "link: $failures failing checks"
    exit 1
fi
echo "link: all checks pass"
