#!/usr/bin/env python3
"""Self-test of tools/release_summary.py on a made-up release folder."""

import os
import shutil
import subprocess
import sys

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_summary.py")
CLOCKS = [("clk_dp", 125.0), ("clk_eth", 125.0), ("clk_rgmii_rx", 125.0), ("clk_rx_a", 120.0),
          ("clk_rx_b", 120.0), ("clk_tx", 120.0), ("clk_upd", 90.0)]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def timing_md(slow=None, problem=None):
    rows = ["| Resource | Used | Available | % |", "|---|---|---|---|",
            "| LUT4 (synthesis) | 20,000 | 83,640 | 24 |", "| CCU2C (synthesis) | 4,000 | 41,820 | 10 |",
            "| SLICE | 20,000 | 41,820 | 48 |", "| TRELLIS_COMB | 30,000 | 83,640 | 36 |",
            "| TRELLIS_FF | 25,000 | 83,640 | 30 |", "| DP16KD | 153 | 208 | 74 |",
            "| MULT18X18D | 75 | 156 | 48 |", "",
            "| Clock | Target MHz | Fmax MHz | Setup slack ns | Hold slack ns | Worst path | Logic levels |",
            "|---|---|---|---|---|---|---|"]
    for name, target in CLOCKS:
        fmax = target * (0.9 if name == slow else 1.1)
        setup = 1000 / target - 1000 / fmax
        rows.append(f"| {name} | {target:.1f} | {fmax:.1f} | {setup:.3f} | 0.300 | a -> b | 3 |")
    rows += ["", "nextpnr hold violations in the log: 0", ""]
    if slow:
        rows += ["Problems:", f"- {slow}: too slow"]
    elif problem:
        rows += ["Problems:", f"- {problem}"]
    else:
        rows.append(f"All {len(CLOCKS)} clocks meet setup and hold.")
    return "\n".join(rows) + "\n"


FLASH_LOG = """primary wrasse.bit: 1,440,000 bytes at 0x000000, 5,625 pages, 22 blocks, compressed
golden wrasse.bit: 1,440,000 bytes at 0x400000, 5,625 pages, 22 blocks, compressed
ecpmulti reference: ecpmulti --flashsize 128 --input wrasse.bit --input wrasse.bit
jump page at 0xffff00 equals ecpmulti's for golden address 0x400000
flash image flash/flash.bin: 16,777,216 bytes for a 128 Mbit layout
flash image check passes
image flash/primary.bin: 1,440,000 bytes at 0x000000, 5,625 pages, 22 blocks, compressed
erased 22 blocks and 0 sectors in 0.1 s
programmed 5,625 pages in 4.0 s
verified 5,625 pages, every byte equal, in 2.0 s
update done in 6.2 s: 50,000 requests, 0 retries
primary region of the model equals the flash image
"""


def flash_log(flash):
    if flash == "check fails":
        return FLASH_LOG.split("jump page")[0] + (
            "FAIL primary: multi-boot bit set (control register 0 0x40100000)\n"
            "flash image check fails\n"), 1
    if flash == "host bytes differ":
        return FLASH_LOG.replace("primary region of the model equals the flash image\n",
                                 "flash/model.bin flash/flash.bin differ: byte 1025\n"), 1
    return FLASH_LOG, 0


def make(folder, seeds=(1, 2, 3, 4), slow=None, unrouted=(), coverage=93.0, netlist_ok=True,
         problem=None, flash="good"):
    shutil.rmtree(folder, ignore_errors=True)
    for name in ("synth", "sim-ci", "sim-more", "sim-full", "sim-netlist", "pack"):
        write(os.path.join(folder, f"{name}.status"), "0\n")
    write(os.path.join(folder, "sim-ci.log"),
          f"ok   smoke (17 s wall clock)\nok   xcheck (four-state clean)\n"
          f"total                     4725   4424   {coverage:.1f}%  (release target 90%)\ntop: all pass\n")
    write(os.path.join(folder, "sim-more.log"), "ok   lock (27 s wall clock)\ntop: all pass\n")
    write(os.path.join(folder, "sim-full.log"), "ok   full (150 s wall clock)\ntop: all pass\n")
    write(os.path.join(folder, "sim-netlist.log"), "ok   smoke on the netlist\n" if netlist_ok else "FAIL netlist\n")
    write(os.path.join(folder, "wrasse.bit"), "bits")
    if flash != "missing":
        text, status = flash_log(flash)
        write(os.path.join(folder, "flash.log"), text)
        write(os.path.join(folder, "flash.status"), f"{status}\n")
    for seed in seeds:
        run = os.path.join(folder, "impl", f"seed-{seed}")
        write(os.path.join(run, "runtime.txt"), f"seed {seed}: exit {1 if slow and seed == slow[1] else 0} after 3000 s\n")
        write(os.path.join(run, "nextpnr.log"), "" if seed in unrouted else "Info: Routing complete.\n")
        write(os.path.join(run, "timing.md"), timing_md(slow[0] if slow and seed == slow[1] else None,
                                                        problem if seed == 1 else None))
        write(os.path.join(run, "crossings.md"), "All 97 crossings are within their bounds.\n")
        write(os.path.join(run, "placement.png"), "png")


def run(folder, seed=1):
    result = subprocess.run([sys.executable, TOOL, "--out", folder, "--commit", "0" * 40, "--seed", str(seed),
                             "--seeds", "1", "2", "3", "4", "--elapsed", "4000"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    base = sys.argv[1] if len(sys.argv) > 1 else "build/impl/selftest/release"
    cases = [
        ("every part passes", {}, 0, "Every part of the release run passes"),
        ("committed seed fails clk_dp", {"slow": ("clk_dp", 1)}, 1, "committed seed 1 does not meet"),
        ("one other seed fails, rule still met", {"slow": ("clk_tx", 3)}, 0, "Every part"),
        ("a seed not routed", {"unrouted": (4,)}, 1, "not routed to the end"),
        ("coverage under target", {"coverage": 85.0}, 1, "coverage 85.0% under 90%"),
        ("netlist smoke missing its pass line", {"netlist_ok": False}, 1, "sim-netlist"),
        ("report problem with every clock fast", {"problem": "LPF clock clk_extra never timed"}, 1,
         "LPF clock clk_extra never timed"),
        ("a seed without reports", {"seeds": (1, 2, 3)}, 1, "seed-4/runtime.txt missing"),
        ("flash image check fails", {"flash": "check fails"}, 1,
         "flash image: primary: multi-boot bit set"),
        ("host wrote other bytes than the image", {"flash": "host bytes differ"}, 1,
         "flash image: exit 1"),
        ("no flash image step", {"flash": "missing"}, 1, "flash.status missing"),
    ]
    failures = 0
    for label, options, want, phrase in cases:
        folder = os.path.join(base, label.replace(" ", "_").replace(",", ""))
        make(folder, **options)
        code, text = run(folder)
        if (code != 0) != (want != 0) or phrase not in text:
            print(f"FAIL  {label}: exit {code}, expected {want} with '{phrase}'")
            print("\n".join("      " + line for line in text.splitlines()[-6:]))
            failures += 1
        else:
            print(f"ok    {label} ({'fail' if code else 'pass'})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
