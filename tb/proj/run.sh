#!/bin/sh
# Usage: tb/proj/run.sh [--short] [--burst N] [--plant] [--fault=fifo|trailer|ready|handoff]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/proj/tb
mkdir -p "$out"

plant=
options=
for argument in "$@"; do
    case $argument in
        --fault=*) plant="+plant=${argument#--fault=}" ;;
        *) options="$options $argument" ;;
    esac
done

python3 "$root/tb/proj/gen.py" "$out" $options

iverilog -g2005 -Wall -o "$out/tb_proj.vvp" \
    "$root/tb/proj/tb_proj.v" "$root/tb/proj/proj_check.v" "$root/tb/proj/trailer_watch.v" \
    "$root/rtl/proj_top.v" "$root/rtl/proj_lane.v" "$root/rtl/proj_fork.v" "$root/rtl/proj_mult.v" \
    "$root/rtl/mult18_reg.v" "$root/rtl/reset_tree.v" "$root/rtl/reset_chain.v" "$root/tb/prims/MULT18X18D.v"

vvp -n "$out/tb_proj.vvp" +commands="$out/commands.txt" \
    +txa="$out/txa.hex" +txb="$out/txb.hex" +bqa="$out/bqa.hex" +bqb="$out/bqb.hex" \
    +bcopy="$out/bcopy.hex" +energy="$out/energy.hex" $plant | tee "$out/sim.log"

grep -q "^PASS proj_top" "$out/sim.log"
