#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/scan
mkdir -p "$out"
failures=0

for tool in verilator sed cmp; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL scan: $tool not found"
        exit 1
    fi
done

prims="$root/tb/prims/DELAYF.v $root/tb/prims/IDDRX2F.v $root/tb/prims/ECLKSYNCB.v \
       $root/tb/prims/CLKDIVF.v"
bench="$root/tb/scan/tb_scan.v $root/tb/io/tb_wire_delay.v"

# Builds the bench on the receiver in $1 into $2; returns 0 on PASS, 1 on
# FAIL, 2 when it does not build and 3 when the run gives no verdict.
run() {
    rm -rf "$2"
    mkdir -p "$2"
    if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_scan \
            -Mdir "$2/obj" -o "$2/sim" -j 2 $bench "$1" "$root/rtl/lvds_rx_phy.v" \
            "$root/rtl/crc32_d16.v" $prims > "$2/build.txt" 2>&1; then
        echo "FAIL scan: build (see $2/build.txt)"
        return 2
    fi
    "$2/sim" > "$2/log.txt" 2>&1
    verdict=$(grep -E "^(PASS|FAIL) tb_scan" "$2/log.txt" | tail -n 1)
    if [ -z "$verdict" ]; then
        echo "FAIL scan: no verdict (see $2/log.txt)"
        return 3
    fi
    case $verdict in PASS*) return 0 ;; *) return 1 ;; esac
}

# RECEIVER AS COMMITTED
if run "$root/rtl/link_rx.v" "$out/design"; then
    echo "PASS design"
else
    echo "FAIL design"
    failures=$((failures + 1))
fi
grep -E "^(  |FAIL|PASS|[a-z])" "$out/design/log.txt" | head -n 80

# PLANTED FAULTS
# An edge check that never flags, a centre without the 42-tap step, a
# transition middle always rounded down and a target that follows LOADN
# must each fail the bench.
plant() {
    name=$1
    shift
    sed "$@" "$root/rtl/link_rx.v" > "$out/$name.v"
    if cmp -s "$root/rtl/link_rx.v" "$out/$name.v"; then
        echo "FAIL planted $name did not apply"
        failures=$((failures + 1))
    else
        run "$out/$name.v" "$out/$name"
        case $? in
            0) echo "FAIL planted $name was not caught"
               failures=$((failures + 1)) ;;
            1) echo "planted $name caught: $(grep -m 1 '^FAIL' "$out/$name/log.txt")" ;;
            *) echo "FAIL planted $name did not run to a verdict"
               failures=$((failures + 1)) ;;
        esac
    fi
}

plant no_disturb 's/disturbed <= disturbed | |mismatch;/disturbed <= disturbed;/'
plant no_half_unit 's/localparam \[6:0\] HALF_UNIT = 7.d42;/localparam [6:0] HALF_UNIT = 7'"'"'d0;/'
plant floor_middle 's/choice_sum\[7:1\] + {6.d0, transition \& below \& choice_sum\[0\]}/choice_sum[7:1]/'
plant target_reset 's/if (~rst_rx \& bus_valid \& bus_write \& ~scan_running \& (bus_addr == 20.h00001 + tap_pair))/if (rst_rx) tap_target[7 * tap_pair +: 7] <= TAPS_AFTER_RESET; else if (bus_valid \& bus_write \& ~scan_running \& (bus_addr == 20'"'"'h00001 + tap_pair))/'

if [ "$failures" -ne 0 ]; then
    echo "scan: $failures failing checks"
    exit 1
fi
echo "scan: all checks pass"
