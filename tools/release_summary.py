#!/usr/bin/env python3
"""Summary and verdict of one release run (tools/release.sh)."""

import argparse
import os
import re
import subprocess
import sys

CLOCKS = ["clk_dp", "clk_eth", "clk_rgmii_rx", "clk_rx_a", "clk_rx_b", "clk_tx", "clk_upd"]
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
COVERAGE_TARGET = 90.0


class Missing(Exception):
    pass


def text_of(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} missing")
    with open(path) as handle:
        return handle.read()


def status_of(out, name):
    value = text_of(os.path.join(out, f"{name}.status")).strip()
    if not value.isdigit():
        raise Missing(f"{name}.status unparsed: {value!r}")
    return int(value)


# SEEDS
def seed_result(out, seed):
    run = os.path.join(out, "impl", f"seed-{seed}")
    result = {"seed": seed, "problems": []}
    runtime = text_of(os.path.join(run, "runtime.txt"))
    match = re.search(r"exit (\d+) after (\d+) s", runtime)
    if not match:
        raise Missing(f"seed {seed}: runtime.txt unparsed")
    result["exit"], result["seconds"] = int(match.group(1)), int(match.group(2))
    log = text_of(os.path.join(run, "nextpnr.log"))
    result["routed"] = "Info: Routing complete." in log
    if not result["routed"]:
        result["problems"].append("routing did not finish")

    timing = text_of(os.path.join(run, "timing.md"))
    result["utilization"] = {}
    for name in ["LUT4 (synthesis)", "CCU2C (synthesis)", "SLICE"] + RESOURCES:
        match = re.search(r"^\| " + re.escape(name) + r" \| ([\d,]+) \| ([\d,]+) \|", timing, re.M)
        if not match:
            raise Missing(f"seed {seed}: timing.md has no {name} row")
        result["utilization"][name] = int(match.group(1).replace(",", ""))
    result["clocks"] = {}
    for clock in CLOCKS:
        match = re.search(r"^\| " + clock + r" \| ([\d.]+) \| ([\d.]+) \| (-?[\d.]+) \| (-?[\d.]+) \| (.*?) \| (\d+) \|$",
                          timing, re.M)
        if not match:
            raise Missing(f"seed {seed}: timing.md has no row for {clock}")
        target, fmax, setup, hold = (float(match.group(i)) for i in range(1, 5))
        result["clocks"][clock] = {"target": target, "fmax": fmax, "setup": setup, "hold": hold,
                                   "path": match.group(5)}
        if fmax < target or setup < 0:
            result["problems"].append(f"{clock} {fmax:.1f} MHz of {target:.1f}")
        if hold <= 0:
            result["problems"].append(f"{clock} hold slack {hold:.3f} ns")
    match = re.search(r"^nextpnr hold violations in the log: (\d+)$", timing, re.M)
    if not match:
        raise Missing(f"seed {seed}: timing.md has no hold violation count")
    if int(match.group(1)):
        result["problems"].append(f"{match.group(1)} hold violations in the log")
    # The table checks above already name a slow clock or a hold miss, so
    # the report's own problem lines are taken only when they found nothing.
    if "Problems:" in timing:
        if not result["problems"]:
            result["problems"] += [line[2:] for line in timing.splitlines() if line.startswith("- ")]
    elif not re.search(r"^All \d+ clocks meet setup and hold\.$", timing, re.M):
        raise Missing(f"seed {seed}: timing.md has no verdict line")

    crossings = text_of(os.path.join(run, "crossings.md"))
    match = re.search(r"^All (\d+) crossings are within their bounds\.$", crossings, re.M)
    if match:
        result["crossings"] = int(match.group(1))
    else:
        result["crossings"] = None
        result["problems"].append("crossings outside their bounds or unchecked")
    if not os.path.isfile(os.path.join(run, "placement.png")):
        result["problems"].append("no placement picture")
    if result["exit"] != 0 and not result["problems"]:
        result["problems"].append(f"nextpnr exit {result['exit']}")
    result["pass"] = not result["problems"]
    return result


# SIMULATION
def simulation_results(out):
    rows = []
    checks = [
        ("sim-ci", "short cases, four-state check, planted checker faults, coverage",
         [r"^top: all pass$", r"^ok   xcheck \("]),
        ("sim-more", "the other top-level cases", [r"^top: all pass$"]),
        ("sim-full", "768 tones, 2 users x 20 occasions at the minimum spacing",
         [r"^ok   full \(", r"^top: all pass$"]),
        ("sim-netlist", "smoke case on the synthesized netlist", [r"^ok   smoke on the netlist$"]),
    ]
    coverage = None
    for name, what, patterns in checks:
        status = status_of(out, name)
        log = text_of(os.path.join(out, f"{name}.log"))
        missing = [pattern for pattern in patterns if not re.search(pattern, log, re.M)]
        passed = status == 0 and not missing
        note = "" if passed else f"exit {status}" + (f", missing {', '.join(missing)}" if missing else "")
        if name == "sim-ci":
            match = re.search(r"^total\s+(\d+)\s+(\d+)\s+([\d.]+)%", log, re.M)
            if not match:
                passed, note = False, (note + ", " if note else "") + "no coverage total"
            else:
                coverage = float(match.group(3))
                if coverage < COVERAGE_TARGET:
                    passed = False
                    note = (note + ", " if note else "") + f"coverage {coverage:.1f}% under {COVERAGE_TARGET:.0f}%"
        cases = re.findall(r"^ok   (\w+) \((.*?)\)$", log, re.M)
        rows.append({"name": name, "what": what, "pass": passed, "note": note, "cases": cases})
    return rows, coverage


# FLASH IMAGE
FLASH_LINES = [
    ("image", r"^flash image check passes$"),
    ("jump page", r"^jump page at 0x[0-9a-f]+ equals ecpmulti's for golden address 0x400000$"),
    ("host update", r"^verified [\d,]+ pages, every byte equal"),
    ("host bytes", r"^primary region of the model equals the flash image$"),
]


def flash_result(out):
    """Report lines and problems of the flash image step."""
    status = status_of(out, "flash")
    log = text_of(os.path.join(out, "flash.log"))
    problems = [line[5:] for line in log.splitlines() if line.startswith("FAIL ")]
    missing = [name for name, pattern in FLASH_LINES if not re.search(pattern, log, re.M)]
    if status and not problems:
        problems.append(f"exit {status}")
    if missing:
        problems.append("no line for " + ", ".join(missing))
    keep = ("primary ", "golden ", "jump page", "flash image ", "erased ", "programmed ",
            "verified ", "update done", "primary region")
    lines = [line for line in log.splitlines() if line.startswith(keep)]
    return lines, problems


def tool_versions():
    versions = []
    for command in (["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["verilator", "--version"],
                    ["iverilog", "-V"]):
        try:
            text = subprocess.run(command, capture_output=True, text=True, timeout=30)
            line = (text.stdout or text.stderr).splitlines()[0].strip()
        except (OSError, IndexError, subprocess.TimeoutExpired):
            line = f"{command[0]}: no version"
        versions.append(line)
    return versions


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--seed", type=int, required=True, help="committed seed")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--elapsed", type=int, required=True, help="wall time in seconds")
    args = parser.parse_args()

    failures = []
    lines = [f"# Release run of {args.commit}", "",
             f"Wall time {args.elapsed // 3600} h {args.elapsed % 3600 // 60:02d} min. "
             f"Seeds {', '.join(map(str, args.seeds))}, committed seed {args.seed}.", ""]
    lines += ["Tools: " + "; ".join(tool_versions()), ""]

    try:
        if status_of(args.out, "synth"):
            failures.append("synthesis failed")
    except Missing as error:
        failures.append(str(error))

    seeds = []
    for seed in args.seeds:
        try:
            seeds.append(seed_result(args.out, seed))
        except Missing as error:
            failures.append(str(error))
            seeds.append({"seed": seed, "pass": False, "missing": str(error)})

    lines += ["## Place and route", "",
              "| Seed | Result | Minutes | " + " | ".join(CLOCKS) + " | Worst hold ns | Crossings |",
              "|---|---|---|" + "---|" * len(CLOCKS) + "---|---|"]
    for entry in seeds:
        if "missing" in entry:
            lines.append(f"| {entry['seed']} | not reported: {entry['missing']} |" + " |" * (len(CLOCKS) + 3))
            continue
        fmax = " | ".join(f"{entry['clocks'][clock]['fmax']:.1f}" for clock in CLOCKS)
        hold = min(entry["clocks"][clock]["hold"] for clock in CLOCKS)
        verdict = "pass" if entry["pass"] else "FAIL"
        lines.append(f"| {entry['seed']} | {verdict} | {entry['seconds'] / 60:.0f} | {fmax} | {hold:.3f} | "
                     f"{entry['crossings'] if entry['crossings'] is not None else 'FAIL'} |")
    lines.append("")
    lines.append("Targets: " + ", ".join(
        f"{clock} {seeds[0]['clocks'][clock]['target']:.1f}" for clock in CLOCKS
        if seeds and "clocks" in seeds[0]) + " MHz.")
    lines.append("")
    for entry in seeds:
        if "utilization" in entry:
            usage = ", ".join(f"{name} {value:,}" for name, value in entry["utilization"].items())
            lines.append(f"- Seed {entry['seed']}: {usage}.")
        for problem in entry.get("problems", []):
            lines.append(f"- Seed {entry['seed']}: {problem}.")
    lines.append("")
    for entry in seeds:
        if "clocks" not in entry:
            continue
        lines += [f"Worst paths, seed {entry['seed']}:", ""]
        lines += [f"- {clock}: {entry['clocks'][clock]['path']}" for clock in CLOCKS]
        lines.append("")

    committed = next((entry for entry in seeds if entry["seed"] == args.seed), None)
    others = [entry for entry in seeds if entry["seed"] != args.seed and entry["pass"]]
    if committed is None or not committed["pass"]:
        failures.append(f"committed seed {args.seed} does not meet every clock, hold and crossing")
    if not others:
        failures.append("no other seed meets every clock, hold and crossing")
    unrouted = [str(entry["seed"]) for entry in seeds if not entry.get("routed")]
    if unrouted:
        failures.append(f"seeds not routed to the end or not reported: {', '.join(unrouted)}")

    lines += ["## Simulation", "", "| Set | Contents | Result | Cases |", "|---|---|---|---|"]
    try:
        rows, coverage = simulation_results(args.out)
        for row in rows:
            verdict = "pass" if row["pass"] else f"FAIL ({row['note']})"
            cases = ", ".join(f"{name} ({detail})" for name, detail in row["cases"]) or "none"
            lines.append(f"| {row['name']} | {row['what']} | {verdict} | {cases} |")
            if not row["pass"]:
                failures.append(f"{row['name']}: {row['note']}")
        lines += ["", f"Line coverage of rtl/ over the CI cases: {coverage:.1f}% (target "
                  f"{COVERAGE_TARGET:.0f}%)." if coverage is not None else "Line coverage: not found."]
    except Missing as error:
        failures.append(str(error))
    lines.append("")

    lines += ["## Bitstream", ""]
    try:
        if status_of(args.out, "pack") or not os.path.isfile(os.path.join(args.out, "wrasse.bit")):
            failures.append("ecppack failed")
            lines.append(f"ecppack of seed {args.seed} failed.")
        else:
            size = os.path.getsize(os.path.join(args.out, "wrasse.bit"))
            lines.append(f"ecppack --compress of seed {args.seed}: {size:,} bytes.")
    except Missing as error:
        failures.append(str(error))
    lines.append("")

    lines += ["## Flash image", "",
              "The release bitstream is both the primary and the golden image. The host update "
              "script wrote the primary into the flash port model.", ""]
    try:
        flash_lines, flash_problems = flash_result(args.out)
        lines += [f"- {line}" for line in flash_lines]
        lines += [f"- FAIL {problem}" for problem in flash_problems]
        failures += [f"flash image: {problem}" for problem in flash_problems]
    except Missing as error:
        failures.append(str(error))
    lines.append("")

    lines += ["## Verdict", ""]
    if failures:
        lines.append("The release run fails:")
        lines += [f"- {failure}" for failure in failures]
    else:
        lines.append("Every part of the release run passes.")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.md"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
