#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/queue_room
rm -rf "$out"
mkdir -p "$out"
failures=0

# Each run works on its own copy of sched.v, named as the .sby file expects.
prepare() {
    dir="$out/$1"
    mkdir -p "$dir"
    cp "$root/tb/queue_room/queue_room_check.sv" "$root/tb/queue_room/queue_room.sby" "$dir/"
    cp "$root/rtl/sched.v" "$root/rtl/cdc_sync.v" "$dir/"
}

# PROOF
prepare proof
if (cd "$out/proof" && sby -f queue_room.sby prove > sby.txt 2>&1) \
        && grep -q "DONE (PASS" "$out/proof/sby.txt"; then
    echo "PASS queue room proof"
else
    tail -20 "$out/proof/sby.txt"
    echo "FAIL queue room proof"
    failures=$((failures + 1))
fi

# PLANTED FAULT
# One word over the limit lets a third frame start on a queue holding one
# frame and one word, which the bounded run must show as a trace.
prepare planted
sed -i "s/QUEUE_LIMIT = 11'd67;/QUEUE_LIMIT = 11'd68;/" "$out/planted/sched.v"
if cmp -s "$root/rtl/sched.v" "$out/planted/sched.v"; then
    echo "FAIL planted limit did not apply"
    failures=$((failures + 1))
elif (cd "$out/planted" && sby -f queue_room.sby planted > sby.txt 2>&1); then
    tail -5 "$out/planted/sby.txt"
    echo "FAIL planted limit of 68 not caught"
    failures=$((failures + 1))
elif grep -q "DONE (FAIL" "$out/planted/sby.txt"; then
    grep -m 3 "Assert failed\|failed assertion\|Status: failed" "$out/planted/sby.txt" || true
    echo "planted limit of 68 caught"
else
    tail -20 "$out/planted/sby.txt"
    echo "FAIL planted run ended without a trace"
    failures=$((failures + 1))
fi

echo "$failures failure(s)"
[ "$failures" -eq 0 ]
