#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/spi_nor
out=${BUILD:-$root/build}/verif/spi_nor
mkdir -p "$out"
failures=0

for tool in iverilog vvp sed cmp; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL spi_nor: $tool not found"
        exit 1
    fi
done

# Builds and runs the self-test on the model in $1 with its log in $2.
selftest() {
    rm -f "$2.vvp"
    if ! iverilog -g2005 -Wall -o "$2.vvp" -s tb_spi_nor "$here/tb_spi_nor.v" "$1" > "$2.txt" 2>&1; then
        echo "FAIL spi_nor: build of $1" >> "$2.txt"
        return 1
    fi
    vvp -n "$2.vvp" >> "$2.txt" 2>&1
    grep -q "^PASS spi_nor self-test" "$2.txt"
}

# MODEL AS COMMITTED
if selftest "$here/spi_nor.v" "$out/model"; then
    grep -E "^(flagged|correct|PASS)" "$out/model.txt"
else
    grep -E "^(ERROR tb_spi_nor|FAIL)" "$out/model.txt" | head -20
    echo "FAIL spi_nor: self-test (see $out/model.txt)"
    failures=$((failures + 1))
fi

# PLANTED MODEL FAULTS
# Each check is removed from a copy of the model, and the self-test must
# then fail.
number=0
while IFS='|' read -r expression; do
    number=$((number + 1))
    copy=$out/fault-$number.v
    sed "$expression" "$here/spi_nor.v" > "$copy"
    if cmp -s "$here/spi_nor.v" "$copy"; then
        echo "FAIL spi_nor: planted fault $number matched nothing ($expression)"
        failures=$((failures + 1))
    elif selftest "$copy" "$out/fault-$number"; then
        echo "FAIL spi_nor: planted fault $number not caught ($expression)"
        failures=$((failures + 1))
    else
        echo "caught planted fault $number ($expression)"
    fi
done << 'PLANTS'
s/end else if (writes(value) \&\& !wel) begin/end else if (1'b0) begin/
s/end else if (busy \&\& value != 8'h05) begin/end else if (1'b0) begin/
s/if (!known(value)) begin/if (1'b0) begin/
s/< cs_high_ns)/< 0.0)/
s/< cs_setup_ns)/< 0.0)/
s/< cs_hold_ns)/< 0.0)/
s/error("SCK rose while chip select high")/note("SCK rose while chip select high")/
s/error("SCK not low when chip select fell")/note("SCK not low when chip select fell")/
s/else if (\$realtime - mosi_time < setup_ns)/else if (1'b0)/
s/< hold_ns)/< 0.0)/
s/if (cut_allowed)/if (1'b1)/
s/if (bits % 8 == 0 \&\& bits >= 40) begin/if (bits >= 40) begin/
s/| index) \&$/| index) |/
s/value\[7 - (bits - first) % 8\];/value[(bits - first) % 8];/
PLANTS

if [ "$failures" -ne 0 ]; then
    echo "spi_nor: $failures failing groups"
    exit 1
fi
echo "spi_nor: self-test passes and catches every planted model fault"
