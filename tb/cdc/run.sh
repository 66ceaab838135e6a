#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/verif/cdc
mkdir -p "$out"
failures=0

for tool in iverilog vvp cmp sed paste; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL cdc: $tool not found"
        exit 1
    fi
done

modules="cdc_fifo cdc_handshake cdc_unit_reset cdc_sync cdc_reset_sync"
for module in $modules; do
    if [ ! -f "$root/rtl/$module.v" ]; then
        echo "FAIL cdc: rtl/$module.v missing"
        exit 1
    fi
done

# Builds the three testbenches from the RTL in $1 into $2.
build() {
    rtl=$1
    dir=$2
    mkdir -p "$dir"
    common="$rtl/cdc_sync.v $rtl/cdc_unit_reset.v $rtl/cdc_reset_sync.v"
    iverilog -g2005 -Wall -o "$dir/fifo4.vvp" -s tb_cdc_fifo -P tb_cdc_fifo.ADDR=4 \
        "$root/tb/cdc/tb_cdc_fifo.v" "$rtl/cdc_fifo.v" $common &&
    iverilog -g2005 -Wall -o "$dir/fifo10.vvp" -s tb_cdc_fifo -P tb_cdc_fifo.ADDR=10 \
        "$root/tb/cdc/tb_cdc_fifo.v" "$rtl/cdc_fifo.v" $common &&
    iverilog -g2005 -Wall -o "$dir/handshake.vvp" -s tb_cdc_handshake \
        "$root/tb/cdc/tb_cdc_handshake.v" "$rtl/cdc_handshake.v" $common &&
    iverilog -g2005 -Wall -o "$dir/sync.vvp" -s tb_cdc_sync \
        "$root/tb/cdc/tb_cdc_sync.v" "$rtl/cdc_sync.v" "$rtl/cdc_reset_sync.v" &&
    late="$root/tb/cdc/cdc_sync_late.v $rtl/cdc_unit_reset.v $rtl/cdc_reset_sync.v" &&
    iverilog -g2005 -Wall -o "$dir/fifo4_late.vvp" -s tb_cdc_fifo -P tb_cdc_fifo.ADDR=4 \
        "$root/tb/cdc/tb_cdc_fifo.v" "$rtl/cdc_fifo.v" $late &&
    iverilog -g2005 -Wall -o "$dir/handshake_late.vvp" -s tb_cdc_handshake \
        "$root/tb/cdc/tb_cdc_handshake.v" "$rtl/cdc_handshake.v" $late
}

# Runs one case and prints its verdict; returns 0 only on PASS.
simulate() {
    dir=$1
    name=$2
    shift 2
    vvp -n "$dir/$name" "$@" > "$dir/log.txt" 2>&1
    verdict=$(grep -E "^(PASS|FAIL)" "$dir/log.txt" | tail -n 1)
    [ -n "$verdict" ] || verdict="FAIL $name: no verdict"
    echo "$verdict ($*)"
    grep -E "ERROR" "$dir/log.txt" | head -n 4 | sed 's/^/    /'
    cat "$dir/log.txt" >> "$dir/all.txt"
    case $verdict in PASS*) return 0 ;; *) return 1 ;; esac
}

# Runs every case on the build in $1. With $2 = yes it stops at the first failure.
# Clock pairs are in ps of half period: 8.0/8.33 ns, 8.33/8.0 ns, 11.1/8.0 ns,
# 8.0/11.1 ns. The _late builds let synchronizer bits resolve one edge late.
cases() {
    dir=$1
    stop_early=$2
    shift 2
    status=0
    while read -r bench arguments; do
        if ! simulate "$dir" "$bench" $arguments "$@"; then
            status=1
            [ "$stop_early" = yes ] && break
        fi
    done << 'EOF'
fifo4.vvp +seed=1 +wr_half=4000 +rd_half=4165
fifo4.vvp +seed=2 +wr_half=4165 +rd_half=4000
fifo4.vvp +seed=3 +wr_half=5550 +rd_half=4000
fifo4.vvp +seed=4 +wr_half=4000 +rd_half=5550
fifo10.vvp +seed=5 +wr_half=4165 +rd_half=4000
fifo10.vvp +seed=6 +wr_half=5550 +rd_half=4000
handshake.vvp +seed=1 +src_half=4000 +dst_half=4165
handshake.vvp +seed=2 +src_half=4165 +dst_half=4000
handshake.vvp +seed=3 +src_half=5550 +dst_half=4000
handshake.vvp +seed=4 +src_half=4000 +dst_half=5550
sync.vvp +seed=1
fifo4_late.vvp +seed=7 +wr_half=4000 +rd_half=4165
fifo4_late.vvp +seed=8 +wr_half=5550 +rd_half=4000
handshake_late.vvp +seed=7 +src_half=4000 +dst_half=4165
handshake_late.vvp +seed=8 +src_half=4000 +dst_half=5550
EOF
    return $status
}

# DESIGN AS COMMITTED
rm -f "$out/design/all.txt"
if build "$root/rtl" "$out/design"; then
    cases "$out/design" no > "$out/design/verdicts.txt" || failures=$((failures + 1))
    cat "$out/design/verdicts.txt"
else
    echo "FAIL cdc: build"
    failures=$((failures + 1))
fi

# PLANTED FAULTS
# Each fault is planted in a copy of one file and must fail a case that the
# committed design passes.
number=0
while IFS='|' read -r module expression; do
    number=$((number + 1))
    dir=$out/fault-$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for copy in $modules; do cp "$root/rtl/$copy.v" "$dir/rtl/"; done
    sed -i "$expression" "$dir/rtl/$module.v"
    if cmp -s "$root/rtl/$module.v" "$dir/rtl/$module.v"; then
        echo "FAIL fault $number ($module): the edit matched nothing"
        failures=$((failures + 1))
        continue
    fi
    if build "$dir/rtl" "$dir"; then
        cases "$dir" yes > "$dir/verdicts.txt"
    else
        echo "FAIL build" > "$dir/verdicts.txt"
    fi
    if paste -d '|' "$out/design/verdicts.txt" "$dir/verdicts.txt" | grep -q '^PASS[^|]*|FAIL'; then
        echo "caught fault $number ($module: $expression)"
    else
        echo "FAIL fault $number ($module: $expression) not caught"
        failures=$((failures + 1))
    fi
done << 'EOF'
cdc_fifo|s/if (rd_clear) begin/if (1'b0) begin/
cdc_fifo|s/(wr_used\[ADDR\] == 1'b1)/(wr_used > (1 << ADDR))/
cdc_fifo|s/assign rd_empty = ~head_valid | rd_block;/assign rd_empty = ~head_valid;/
cdc_fifo|s/assign wr_full  = wr_rst | wr_hold_local/assign wr_full  = wr_hold_local/
cdc_handshake|s/answer_toggle <= 1'b0;/answer_toggle <= answer_toggle;/
cdc_handshake|s/end else if (dst_hold_local | dst_rst) begin/end else if (1'b0) begin/
cdc_handshake|s/assign src_ready = ~busy \& ~src_hold_local \& ~src_rst;/assign src_ready = ~busy \& ~src_hold_local;/
cdc_unit_reset|s/assign clear = hold \& (peer_hold | peer_request);/assign clear = hold;/
cdc_sync|s/sync <= meta;/sync <= d;/
cdc_reset_sync|s/assign rst_out = stage\[2\] | stage\[1\];/assign rst_out = stage[1];/
cdc_reset_sync|s/if (ASYNC_ASSERT) begin : asynchronous/if (0) begin : asynchronous/
EOF

if [ "$failures" -ne 0 ]; then
    echo "cdc: $failures failing groups"
    exit 1
fi
echo "cdc: all cases pass"
