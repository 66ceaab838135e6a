#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/unit_rx
out=${BUILD:-$root/build}/verif/unit_rx
mkdir -p "$out"
out=$(cd "$out" && pwd)
cases=$out/cases
failures=0

for tool in verilator python3 xargs; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL unit_rx: $tool not found"
        exit 1
    fi
done

sources="$root/rtl/lvds_rx_phy.v $root/rtl/link_rx_fifo.v $root/rtl/link_rx.v $root/rtl/cdc_fifo.v
    $root/rtl/cdc_sync.v $root/rtl/cdc_unit_reset.v $root/rtl/crc32_d16.v"
for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "FAIL unit_rx: $file missing"
        exit 1
    fi
done
# Any further receiver file the RTL adds is picked up by name.
sources="$sources $(ls "$root"/rtl/link_rx_*.v 2> /dev/null | grep -v link_rx_fifo.v | tr '\n' ' ')"
prims="$root/tb/prims/DELAYF.v $root/tb/prims/IDDRX2F.v $root/tb/prims/ECLKSYNCB.v $root/tb/prims/CLKDIVF.v"

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
        --top-module tb_unit_rx -Mdir "$out/obj" -o tb "$here/tb_unit_rx.v" $sources $prims \
        > "$out/build.txt" 2>&1; then
    tail -20 "$out/build.txt"
    echo "FAIL unit_rx: build (see $out/build.txt)"
    exit 1
fi

# CASES
rm -rf "$cases"
if ! python3 "$here/scan_cases.py" gen "$cases"; then
    echo "FAIL unit_rx: case generation"
    exit 1
fi
names=$(python3 "$here/scan_cases.py" list)

# Each case runs in its own folder, four at a time.
export tb="$out/obj/tb" cases
echo $names | tr ' ' '\n' | xargs -P 4 -I NAME sh -c \
    'cd "$cases/NAME" && "$tb" +script=script.txt +frame=../frame.hex +log=log.txt $(cat plusargs) > sim.txt 2>&1'

python3 "$here/scan_cases.py" check "$cases" || failures=$((failures + 1))

# FIGURES
python3 "$here/scan_cases.py" figures "$cases" $names || failures=$((failures + 1))

# CHECKER SELF-TEST
# Every check is run once more with a planted wrong expectation on the logs
# above and must report it.
python3 "$here/scan_cases.py" self-test "$cases" > "$out/self-test.txt" 2>&1
cat "$out/self-test.txt"
grep -q "^PASS unit_rx self-test" "$out/self-test.txt" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
    echo "unit_rx: $failures failing groups"
    exit 1
fi
echo "unit_rx: all cases pass"
