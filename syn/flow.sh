#!/usr/bin/env bash
# usage: syn/flow.sh synth | pnr SEED | check SEED | seeds [SEED...]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BUILD:-$root/build/impl}
src=$out/src
netlist=${NETLIST:-$out/wrasse.json}
tones=${TONES:-768}
device="--85k --package CABGA381 --speed 8"
lpf=syn/wrasse.lpf

step=${1:-}
shift || true

# The body is one compound command, so bash has read all of it before a run
# starts and an edit to this file cannot reach a run in progress.
{
case $step in

# SYNTHESIS
# Other work changes rtl/ during a run, so synthesis reads a copy. By default
# that is rtl/ of one commit (REV, HEAD if unset). REV=worktree copies the
# working tree instead, and the manifest then lists every file that differs
# from HEAD.
synth)
    mkdir -p "$out"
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
        git archive "$rev" rtl | tar -x -C "$src" --strip-components=1
        echo "commit $(git rev-parse "$rev")" > "$src/MANIFEST"
    fi
    grep -v " clean " "$src/MANIFEST" || true

    yosys -q -l "$out/yosys.log" -p "read_verilog -I$src $src/*.v; \
        chparam -set TONES $tones wrasse_top; \
        synth_ecp5 -nowidelut -top wrasse_top -json $out/wrasse.json; \
        tee -q -o $out/wrasse.stat stat"
    cp "$src/MANIFEST" "$out/wrasse.manifest"
    ;;

# PLACE AND ROUTE
# Every clock takes its frequency from the LPF or from the PLL settings, and
# no option lets an unconstrained port or a failed clock through.
pnr)
    seed=${1:?seed}
    router=${ROUTER:-router1}
    placer=${PLACER:-static}
    run=$out/seed-$seed
    [ "$placer" = static ] || run=$run-$placer
    [ "$router" = router1 ] || run=$run-$router
    mkdir -p "$run"
    cp "${netlist%.json}.manifest" "$run/MANIFEST"
    start=$(date +%s)
    status=0
    # syn/floorplan.py puts the transmit and Ethernet block RAMs beside their
    # pins. PNR_TIMEOUT (for example 3h) stops a run whose router does not
    # finish.
    timeout ${PNR_TIMEOUT:-0} nextpnr-ecp5 $device --json "$netlist" --lpf "$lpf" --pre-place syn/floorplan.py \
        --placer "$placer" --router "$router" \
        --seed "$seed" --report "$run/report.json" --sdf "$run/wrasse.sdf" --write "$run/routed.json" \
        --textcfg "$run/wrasse.config" --log "$run/nextpnr.log" --quiet || status=$?
    echo "seed $seed: exit $status after $(( $(date +%s) - start )) s" | tee "$run/runtime.txt"
    exit $status
    ;;

# SIGN-OFF CHECKS
check)
    seed=${1:?seed}
    run=$out/seed-$seed
    [ "${PLACER:-static}" = static ] || run=$run-$PLACER
    [ "${ROUTER:-router1}" = router1 ] || run=$run-$ROUTER
    status=0
    python3 tools/timing_report.py --report "$run/report.json" --log "$run/nextpnr.log" \
        --sdf "$run/wrasse.sdf" --lpf "$lpf" --stat "${netlist%.json}.stat" \
        --placed "$run/routed.json" --out "$run/timing.md" || status=1
    python3 tools/cdc_check.py --sdf "$run/wrasse.sdf" --netlist "$netlist" \
        --report "$run/report.json" --log "$run/nextpnr.log" --out "$run/crossings.md" || status=1
    python3 tools/placement_png.py --netlist "$run/routed.json" --out "$run/placement.png" \
        > "$run/placement.txt" || status=1
    exit $status
    ;;

# SEEDS SIDE BY SIDE
seeds)
    [ $# -gt 0 ] || set -- 1 2 3 4
    jobs=()
    for seed in "$@"; do
        "$0" pnr "$seed" > "$out/pnr-$seed.out" 2>&1 &
        jobs+=($!)
    done
    status=0
    for job in "${jobs[@]}"; do
        wait "$job" || status=1
    done
    for seed in "$@"; do
        "$0" check "$seed" > "$out/check-$seed.out" 2>&1 || status=1
    done
    exit $status
    ;;

*)
    sed -n 2p "$0" >&2
    exit 2
    ;;
esac
exit
}
