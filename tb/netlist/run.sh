#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BUILD:-$root/build}/netlist
mkdir -p "$out"

fail() {
    echo "FAIL netlist: $*"
    exit 1
}

# log STEP COMMAND...: run one step into its own log, stop on failure
log() {
    step=$1
    shift
    "$@" > "$out/$step.log" 2>&1 || { tail -20 "$out/$step.log"; fail "$step, see $out/$step.log"; }
}

case ${1:-smoke} in
    smoke) plant= ;;
    plant) plant=1 ;;
    *) echo "usage: tb/netlist/run.sh [smoke|plant]" >&2; exit 2 ;;
esac

# TOOLS AND LIBRARIES
for tool in yosys yosys-config verilator python3 git; do
    command -v "$tool" > /dev/null || fail "$tool not on PATH"
done
share=$(yosys-config --datdir) || fail "yosys-config --datdir"

# cells_sim.v declares DP16KD as a black box, so we read the files it
# includes for the fabric cells and take the RAM and multiplier models from
# tb/netlist. $_TBUF_ on mdio comes from the generic cell library.
for file in ecp5/cells_sim.v ecp5/common_sim.vh ecp5/ccu2c_sim.vh simcells.v; do
    [ -f "$share/$file" ] || fail "$share/$file missing"
done
grep -q '^`include "common_sim.vh"' "$share/ecp5/cells_sim.v" \
    && grep -q '^`include "ccu2c_sim.vh"' "$share/ecp5/cells_sim.v" \
    || fail "$share/ecp5/cells_sim.v no longer includes common_sim.vh and ccu2c_sim.vh"
library="$share/ecp5/common_sim.vh $share/ecp5/ccu2c_sim.vh $share/simcells.v"
models="$(ls tb/prims/*.v)"
bench="tb/top/tb_top.v tb/top/tb_link_driver.v tb/top/tb_link_monitor.v tb/spi_nor/spi_nor.v"
for file in $models $bench tb/netlist/wrasse_netlist.v tb/netlist/fifo_probes.py \
        tb/top/prepare.py tb/top/check.py tb/top/fifo_probes.py; do
    [ -f "$file" ] || fail "$file missing"
done

# SMOKE CASE
# The case sets TONES and MIN_SPACING, and PHY_RESET_CYCLES is the default
# of tb_top, because tb/top/run.sh passes no value for it.
case_dir=$out/smoke${plant:+_planted}
rm -rf "$case_dir"
log prepare python3 tb/top/prepare.py smoke --out "$case_dir"
read -r tones spacing plusargs < <(python3 -c "import json,sys; b=json.load(open(sys.argv[1])); \
    print(b['tones'], b['min_spacing'], ' '.join(b['plusargs']))" "$case_dir/bench.json") \
    || fail "bench.json of the smoke case unreadable"
phy_reset=$(sed -n 's/^ *parameter PHY_RESET_CYCLES *= *\([0-9][0-9]*\).*/\1/p' tb/top/tb_top.v)
flash_tick=$(sed -n 's/^ *parameter FLASH_TICK_LOG2 *= *\([0-9][0-9]*\).*/\1/p' tb/top/tb_top.v)
[ -n "$tones" ] && [ -n "$spacing" ] && [ -n "$phy_reset" ] && [ -n "$flash_tick" ] \
    || fail "TONES, MIN_SPACING, PHY_RESET_CYCLES or FLASH_TICK_LOG2 not found"
echo "smoke case: TONES=$tones MIN_SPACING=$spacing PHY_RESET_CYCLES=$phy_reset FLASH_TICK_LOG2=$flash_tick"

# SOURCES
# Synthesis reads rtl/ of one commit (REV, HEAD if unset). REV=worktree
# copies the working tree, and the manifest lists the files that differ.
src=$out/src
rm -rf "$src"
mkdir -p "$src"
rev=${REV:-HEAD}
if [ "$rev" = worktree ]; then
    cp -p rtl/*.v "$src/"
    {
        echo "commit $(git rev-parse HEAD) with the working tree below"
        for file in rtl/*.v; do
            blob=$(git hash-object "$file")
            head=$(git rev-parse -q --verify "HEAD:$file" || true)
            if [ -z "$head" ]; then state=untracked
            elif [ "$head" != "$blob" ]; then state=modified
            else state=clean; fi
            echo "$blob $state $file"
        done
    } > "$src/MANIFEST"
else
    git archive "$rev" rtl | tar -x -C "$src" --strip-components=1 || fail "git archive $rev rtl"
    echo "commit $(git rev-parse "$rev")" > "$src/MANIFEST"
fi
ls "$src"/*.v > /dev/null 2>&1 || fail "no RTL in $src"
grep -v " clean " "$src/MANIFEST"

# SYNTHESIS
# The netlist is kept while the sources and parameters are the same.
netlist=$out/wrasse_top_netlist.v
key=$( (cat "$src"/*.v tb/netlist/run.sh; echo "$tones $spacing $phy_reset $flash_tick"; yosys -V) | sha1sum | cut -c1-16)
if [ -f "$netlist" ] && [ "$(cat "$out/netlist.key" 2>/dev/null)" = "$key" ]; then
    echo "netlist up to date"
else
    rm -f "$netlist" "$out/netlist.key"
    start=$(date +%s)
    log synth yosys -q -l "$out/yosys.log" -p "read_verilog -I$src $src/*.v; \
        chparam -set TONES $tones -set MIN_SPACING $spacing -set PHY_RESET_CYCLES $phy_reset \
            -set FLASH_TICK_LOG2 $flash_tick wrasse_top; \
        synth_ecp5 -nowidelut -top wrasse_top; \
        tee -q -o $out/stat.txt stat; \
        write_verilog -noattr $netlist"
    echo "synthesis $(( $(date +%s) - start )) s" | tee "$out/synth.time"
    echo "$key" > "$out/netlist.key"
fi
# Kept hierarchy gives one table per module, so the totals come from the
# design hierarchy table when there is one.
sed -n '/=== design hierarchy ===/,$p' "$out/stat.txt" > "$out/cells.txt"
[ -s "$out/cells.txt" ] || cp "$out/stat.txt" "$out/cells.txt"
grep -E '^ +[0-9]+ +([A-Z]|\$_)' "$out/cells.txt" | grep -v scopeinfo

# PLANTED FAULT
# The LUT4 in front of the flop of link A's first serializer bit gets the
# inverse truth table, so link A must send wrong words from the start.
if [ -n "$plant" ]; then
    log plant python3 - "$netlist" "$out/planted_netlist.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
cells = list(re.finditer(r"\n  (\w+) (?:#\((.*?)\n  \) )?(\\\S+|\S+)\s+\((.*?)\n  \);", text, re.S))
flop = next((c for c in cells if c.group(1) == "TRELLIS_FF"
             and "\n    .Q(\\link_a_tx.transmitter.line [3])" in c.group(4)), None)
if flop is None:
    sys.exit("no flop drives link_a_tx.transmitter.line[3]")
data = re.search(r"\n    \.DI\((.*)\),?", flop.group(4)).group(1)
lut = next((c for c in cells if c.group(1) == "LUT4" and f"\n    .Z({data})" in c.group(4)), None)
if lut is None:
    sys.exit(f"no LUT4 drives {data}")
init = re.search(r"\.INIT\(16'h([0-9a-fA-F]{4})\)", lut.group(2))
inverted = f"{0xFFFF ^ int(init.group(1), 16):04x}"
print(f"{lut.group(3)}: INIT {init.group(1)} -> {inverted}")
at = lut.start(2) + init.start(1)
open(sys.argv[2], "w").write(text[:at] + inverted + text[at + 4:])
EOF
    cat "$out/plant.log"
    netlist=$out/planted_netlist.v
    key=planted-$key
fi

# FIFO PROBES
# The FIFO list comes from the RTL hierarchy, as in tb/top/run.sh.
rtl_flags="--timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN"
log hierarchy verilator --json-only $rtl_flags --top-module tb_top -GTONES="$tones" \
    -GMIN_SPACING="$spacing" -DDUT=wrasse_top -I"$src" --Mdir "$out/tree" \
    --json-only-output "$out/tree.json" $bench tb/top/tb_reset_probe.v "$src"/*.v tb/prims/*.v
log rtl_probes python3 tb/top/fifo_probes.py "$out/tree.json" --out "$out/rtl_probes.vh"
log probes python3 tb/netlist/fifo_probes.py "$out/rtl_probes.vh" "$netlist" --out "$out/fifo_probes.vh"

# SIMULATOR
# With Verilator's default -Os the build of the netlist's large sequential
# blocks did not finish in half an hour, so functions are split and
# compiled with -O1.
sim=$out/sim${plant:+_planted}
sim_key=$( (echo "$key"; cat $models $bench tb/netlist/wrasse_netlist.v "$out/fifo_probes.vh" $library;
            verilator --version) | sha1sum | cut -c1-16)
if [ -x "$sim" ] && [ "$(cat "$sim.key" 2>/dev/null)" = "$sim_key" ]; then
    echo "simulator up to date"
else
    rm -rf "$sim" "$sim.key" "$out/obj${plant:+_planted}"
    start=$(date +%s)
    log build${plant:+_planted} verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-SPECIFYIGN --top-module tb_top \
        -GTONES="$tones" -GMIN_SPACING="$spacing" -DDUT=wrasse_netlist -DFIFO_PROBES \
        -DNETLIST_TONES="$tones" -DNETLIST_MIN_SPACING="$spacing" \
        -DNETLIST_PHY_RESET_CYCLES="$phy_reset" -DNETLIST_FLASH_TICK_LOG2="$flash_tick" -I"$out" -I"$share/ecp5" \
        --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 \
        --Mdir "$out/obj${plant:+_planted}" -o "$sim" -j 4 \
        $bench tb/netlist/wrasse_netlist.v "$netlist" $models $library
    echo "simulator build $(( $(date +%s) - start )) s" | tee "$out/build${plant:+_planted}.time"
    echo "$sim_key" > "$sim.key"
fi

# RUN
start=$(date +%s)
"$sim" +script="$case_dir/script.txt" +host="$case_dir/host.hex" \
    +link_a_in="$case_dir/link_a_in.hex" +link_b_in="$case_dir/link_b_in.hex" \
    +link_a_marks="$case_dir/marks_a.txt" +link_b_marks="$case_dir/marks_b.txt" \
    +link_a_times="$case_dir/times_a.txt" +link_b_times="$case_dir/times_b.txt" \
    +link_a_out="$case_dir/out_a.txt" +link_b_out="$case_dir/out_b.txt" \
    +responses="$case_dir/responses.txt" +report="$case_dir/report.txt" \
    $plusargs > "$case_dir/sim.log" 2>&1
status=$?
echo "$(( $(date +%s) - start )) s wall clock" >> "$case_dir/sim.log"
grep "^PASS tb_top\|^FAIL" "$case_dir/sim.log" | head -5
tail -1 "$case_dir/sim.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_top" "$case_dir/sim.log"; then
    status=1
fi

# CHECK
python3 tb/top/check.py "$case_dir" > "$case_dir/check.log" 2>&1 || status=1
grep "FAIL" "$case_dir/check.log" | head -8

# The plant counts as caught only when the checker finds link A wrong.
if [ -n "$plant" ]; then
    [ $status -ne 0 ] || fail "smoke passed on the planted netlist"
    grep -q "^FAIL: link a" "$case_dir/check.log" || fail "the planted netlist failed, but not on link A"
    echo "ok   smoke fails on link A of the planted netlist, as it must"
    exit 0
fi
[ $status -eq 0 ] || fail "smoke on the netlist, see $case_dir/sim.log and $case_dir/check.log"
echo "ok   smoke on the netlist"
