#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/flash_dev
mkdir -p "$out"
failures=0
sources="$root/tb/flash_dev/tb_flash_dev.v $root/tb/flash_dev/flash_standin.v $root/tb/prims/USRMCLK.v
    $root/tb/prims/IFS1P3DX.v $root/tb/prims/OFS1P3DX.v $root/tb/prims/OFS1P3BX.v"

# run NAME RTL WANT [PLUSARG]: build and run the bench on RTL, WANT pass or fail
run() {
    iverilog -g2005 -Wall -o "$out/$1.vvp" -s tb_flash_dev $sources "$2" > "$out/$1.build.log" 2>&1 || {
        echo "BAD  $1 does not build, see $out/$1.build.log"; failures=$((failures + 1)); return; }
    vvp -n "$out/$1.vvp" ${4:-} > "$out/$1.log" 2>&1
    if [ "$3" = pass ] && grep -q "^PASS tb_flash_dev" "$out/$1.log" && ! grep -q "FAIL" "$out/$1.log"; then
        echo "ok   $1: $(grep '^PASS' "$out/$1.log")"
    elif [ "$3" = fail ] && grep -q "FAIL" "$out/$1.log"; then
        echo "ok   $1 fails as it must: $(grep -m 1 FAIL "$out/$1.log")"
    else
        echo "BAD  $1 (wanted $3, see $out/$1.log)"
        failures=$((failures + 1))
    fi
}

run flash_dev "$root/rtl/flash_port.v" pass

# The budget allows up to 8 ns from USRMCLK to the MCLK ball. At 12 ns chip
# select rises 4 ns after the last rising SCK there, which must fail.
run flash_dev_mclk_8ns "$root/rtl/flash_port.v" pass +usrmclk_delay_ps=8000
run flash_dev_mclk_12ns "$root/rtl/flash_port.v" fail +usrmclk_delay_ps=12000

# Chip select held high for four cycles instead of eight must be seen.
mkdir -p "$out/planted"
sed 's/cycle\[3\]/cycle[2]/g' "$root/rtl/flash_port.v" > "$out/planted/flash_port.v"
if cmp -s "$root/rtl/flash_port.v" "$out/planted/flash_port.v"; then
    echo "BAD  planted fault (short chip select gap) did not apply"
    failures=$((failures + 1))
else
    run flash_dev_short_gap "$out/planted/flash_port.v" fail
fi

if [ "$failures" -ne 0 ]; then
    echo "flash_dev: $failures failing checks"
    exit 1
fi
echo "flash_dev: all checks pass"
