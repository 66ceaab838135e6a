#!/usr/bin/env bash
# usage: tools/release.sh   (make release; BUILD, SEED and SEEDS as in the Makefile)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BUILD:-$root/build}/release
seed=${SEED:-1}
seeds=${SEEDS:-1 2 3 4}
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
commit=$(git rev-parse HEAD)
echo "release run of $commit, seeds $seeds, committed seed $seed"

# TREE
# A release describes one commit, so a modified tracked file stops it.
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    git status --short --untracked-files=no > "$out/dirty.txt"
    echo "FAIL release: tracked files differ from $commit (see $out/dirty.txt)"
    exit 1
fi
for tool in yosys nextpnr-ecp5 ecppack ecpmulti verilator iverilog python3; do
    command -v "$tool" > /dev/null || { echo "FAIL release: $tool not on PATH"; exit 1; }
done

# SYNTHESIS
REV=HEAD BUILD=$out/impl bash syn/flow.sh synth > "$out/synth.log" 2>&1
echo "$?" > "$out/synth.status"

# PLACE AND ROUTE
# The seeds take one core each and run beside the simulations.
if [ "$(cat "$out/synth.status")" = 0 ]; then
    ( BUILD=$out/impl bash syn/flow.sh seeds $seeds > "$out/seeds.log" 2>&1
      echo "$?" > "$out/seeds.status" ) &
    pnr=$!
else
    echo "synthesis failed, no place and route" > "$out/seeds.log"
    echo 1 > "$out/seeds.status"
    pnr=
fi

# SIMULATION
# Each set writes its own status, so that one failure does not hide another.
run_set() {
    name=$1
    shift
    "$@" > "$out/$name.log" 2>&1
    echo "$?" > "$out/$name.status"
}
run_set sim-ci env BUILD="$out/sim" bash tb/top/run.sh ci
run_set sim-more env BUILD="$out/sim" bash tb/top/run.sh more
run_set sim-full env BUILD="$out/sim" bash tb/top/run.sh full
run_set sim-netlist env BUILD="$out/sim" bash tb/netlist/run.sh

[ -z "$pnr" ] || wait "$pnr"

# BITSTREAM
config=$out/impl/seed-$seed/wrasse.config
if [ -f "$config" ]; then
    ecppack --compress "$config" "$out/wrasse.bit" > "$out/pack.log" 2>&1
    echo "$?" > "$out/pack.status"
else
    echo "no routed configuration of seed $seed" > "$out/pack.log"
    echo 1 > "$out/pack.status"
fi

# FLASH IMAGE
# The release bitstream serves as the golden image too. The host script then
# writes the primary into the flash port model, whose primary region must
# equal the image's.
flash=$out/flash
if [ "$(cat "$out/pack.status")" = 0 ]; then
    { python3 tools/flash_image.py --primary "$out/wrasse.bit" --golden "$out/wrasse.bit" \
          --out "$flash" &&
      python3 tools/flash_update.py "$flash/primary.bin" --model --dump "$flash/model.bin" &&
      cmp -n 4194304 "$flash/model.bin" "$flash/flash.bin" &&
      echo "primary region of the model equals the flash image"; } > "$out/flash.log" 2>&1
    echo "$?" > "$out/flash.status"
    rm -f "$flash/model.bin"
else
    echo "no bitstream, no flash image" > "$out/flash.log"
    echo 1 > "$out/flash.status"
fi

# SUMMARY
elapsed=$(( $(date +%s) - start ))
python3 tools/release_summary.py --out "$out" --commit "$commit" --seed "$seed" \
    --seeds $seeds --elapsed "$elapsed"
