#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/eth
mkdir -p "$out"
cd "$root"

for tool in python3 verilator iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

sources="rtl/eth_*.v rtl/reg_*.v rtl/cdc_*.v"
bench="tb/eth/tb_eth_port.v tb/eth/tb_bus_model.v tb/eth/tb_mdio_phy.v"
status=0

# The run passes only on its own closing line with no failure.
check() {
    local name=$1 log=$2
    if grep -qE '^eth_port: [0-9]+ passed, 0 failed$' "$log"; then
        echo "$name: $(grep '^eth_port:' "$log")"
    else
        echo "$name: FAILED, see $log"
        grep -E 'ERROR|FAIL|eth_port:' "$log" | head -20 || true
        status=1
    fi
}

# CASES
python3 tb/eth/make_cases.py --out "$out/cases"
diff -r "$out/cases" tests/cases/eth >/dev/null || {
    echo "tests/cases/eth is out of date with tb/eth/make_cases.py"; exit 1; }

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT -Irtl --top-module eth_port $sources \
    > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; exit 1; }

# VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb/eth \
    --top-module tb_eth_port -Mdir "$out/verilator" -o tb_eth_port $bench $sources \
    > "$out/verilator-build.log" 2>&1
(cd tests/cases/eth && "$out/verilator/tb_eth_port") > "$out/verilator.log" 2>&1 || true
check verilator "$out/verilator.log"

# ICARUS
iverilog -g2005 -Irtl -Itb/eth -s tb_eth_port -o "$out/tb_eth_port.vvp" $bench $sources
(cd tests/cases/eth && vvp -n "$out/tb_eth_port.vvp") > "$out/icarus.log" 2>&1 || true
check icarus "$out/icarus.log"

# PLANTED FAULTS
# Each fault is planted in a copy of the RTL by sed, and the bench must fail
# on it.
plant() {
    local name=$1 file=$2
    shift 2
    local planted="$out/planted-$name"
    rm -rf "$planted"
    mkdir -p "$planted"
    cp rtl/*.v "$planted/"
    sed -i "$@" "$planted/$file"
    if cmp -s "rtl/$file" "$planted/$file"; then
        echo "planted fault ($name): pattern not found in rtl/$file"
        status=1
        return
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$planted" -Itb/eth \
        --top-module tb_eth_port -Mdir "$planted/obj" -o tb_eth_port $bench \
        "$planted"/eth_*.v "$planted"/reg_*.v "$planted"/cdc_*.v > "$planted/build.log" 2>&1
    (cd tests/cases/eth && "$planted/obj/tb_eth_port") > "$planted/run.log" 2>&1 || true
    if grep -qE '^eth_port: [0-9]+ passed, [1-9][0-9]* failed$' "$planted/run.log"; then
        echo "planted fault ($name): caught, $(grep '^eth_port:' "$planted/run.log")"
    else
        echo "planted fault ($name): NOT caught, see $planted/run.log"
        status=1
    fi
}

q="'"

# Replay switched off, so the retried write runs twice
plant no-replay eth_host.v \
    "s/wire        replay_now = last_valid \& (req_seq == last_seq);/wire        replay_now = 1${q}b0;/"

# UDP checksum ignored, so a corrupted request is served
plant no-checksum eth_rx_parse.v \
    "s/wire        for_us_udp = to_host_port \& udp_ok;/wire        for_us_udp = to_host_port;/"

# A zero checksum field checked like any other
plant zero-checked eth_rx_parse.v \
    "s/udp_ok      <= udp_none | (udp_total == 17${q}h0FFFF);/udp_ok      <= (udp_total == 17${q}h0FFFF);/"

# Ethernet padding summed with the datagram
plant padding-summed eth_rx_parse.v \
    "s/if (field\[F_UDP_SUM\] || (field\[F_UDP_BODY\] \&\& !udp_left\[16\]))/if (field[F_UDP_SUM] || field[F_UDP_BODY])/"

# Launch registered, one cycle after the crossing is ready
plant late-launch reg_xing.v \
    -e "s/wire        src_ready, src_done, src_hold, src_valid;/wire        src_ready, src_done, src_hold; reg src_valid = 1${q}b0;/" \
    -e "s/assign src_valid = (state == S_READY) \& src_ready \& ~dst_requested \& ~expired;/always @(posedge src_clk) src_valid <= (state == S_READY) \& src_ready \& ~dst_requested \& ~expired \& ~src_valid;/"

# Soft reset pulse one cycle short
plant short-pulse eth_regs.v \
    "s/pulse_timer\[domain\] <= 11${q}d0;/pulse_timer[domain] <= 11${q}d1;/"

exit $status
