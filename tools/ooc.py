#!/usr/bin/env python3
import argparse
import json
import os
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")


class ReportError(Exception):
    pass


# REPORTS
def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            raise ReportError(f"{path}: no {section} section")
    return report


def worst_path(report, clock):
    for path in report["critical_paths"]:
        if path["from"] == f"posedge {clock}" and path["to"] == f"posedge {clock}":
            steps = path["path"]
            if not steps:
                return None
            total = sum(step["delay"] for step in steps)
            routing = sum(step["delay"] for step in steps if step["type"] == "routing")
            # a carry chain counts once
            levels = sum(step["type"] == "logic" and step["from"]["port"] != "FCI" for step in steps)
            source = f"{steps[0]['from']['cell']}.{steps[0]['from']['port']}"
            sink = f"{steps[-1]['to']['cell']}.{steps[-1]['to']['port']}"
            return (f"{total:.2f} ns ({total - routing:.2f} logic, {routing:.2f} routing, "
                    f"{levels} levels) {source} -> {sink}")
    return None


# A clock without a target is judged at the frequency it was placed at.
def judge(report, targets):
    rows = []
    fmax = report["fmax"]
    for clock, target in targets.items():
        if clock not in fmax:
            rows.append((clock, None, target, "FAIL (no figure)"))
            continue
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        reasons = []
        if achieved < target:
            reasons.append("below target")
        # nextpnr gives the constraint back through the period, so 167 reads 167.001
        if constraint < target - 0.01:
            reasons.append(f"placed at {constraint:.2f} MHz")
        rows.append((clock, achieved, target, f"FAIL ({', '.join(reasons)})" if reasons else "PASS"))
    for clock in sorted(set(fmax) - set(targets)):
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        rows.append((clock, achieved, constraint, "PASS" if achieved >= constraint else "FAIL (below target)"))
    return rows


def parse_targets(words):
    targets = {}
    for word in words:
        clock, _, value = word.partition("=")
        try:
            targets[clock] = float(value)
        except ValueError:
            raise SystemExit(f"bad target {word}, expected CLOCK=MHZ")
    return targets


def check(args):
    targets = parse_targets(args.targets)
    try:
        report = read_report(args.report)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    failed = False
    for clock, achieved, target, result in judge(report, targets):
        figure = "no figure" if achieved is None else f"{achieved:.2f} MHz"
        print(f"{clock}: {figure} at {target:g} MHz {result}")
        failed |= result != "PASS"
        path = worst_path(report, clock)
        if path:
            print(f"  worst path {path}")
    used = report["utilization"]
    print("  " + ", ".join(f"{cell} {used[cell]['used']}" for cell in
                           ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
                           if cell in used))
    return 1 if failed else 0


# OOC SCRIPTS
# Every script under runs/*-ooc, the nextpnr runs it keeps going at once, and
# per unit its report and the clock targets that the script places it at.
# A command holding "{seed}" is called once per seed, the others once.
class Script:
    def __init__(self, name, command, slots, units, env=None):
        self.name, self.command, self.slots, self.units, self.env = name, command, slots, units, env or {}


SCRIPTS = [
    Script("proj-ooc", ["sh", "runs/proj-ooc/run.sh", "{seed}", "static"], 1, {
        "proj_top": ("proj/ooc-static-{seed}/report.json", {"clk_dp": 167})}),
    Script("cov-ooc", ["bash", "runs/cov-ooc/run.sh", "{seed}"], 1, {
        "cov_top": ("cov/ooc/seed-{seed}/report.json", {"clk_dp": 167})}),
    Script("link-ooc", ["bash", "runs/link-ooc/run.sh", "{seed}"], 1, {
        "link_rx": ("link/ooc/seed-{seed}/link_rx-report.json", {"clk_rx": 160}),
        "link_rx_fifo": ("link/ooc/seed-{seed}/link_rx_fifo-report.json", {"clk_rx": 160, "clk_dp": 167}),
        "link_tx": ("link/ooc/seed-{seed}/link_tx-report.json", {"clk_tx": 160}),
        "link_tx_fifo": ("link/ooc/seed-{seed}/link_tx_fifo-report.json", {"clk_tx": 160, "clk_dp": 167})}),
    Script("upd-ooc", ["bash", "runs/upd-ooc/run.sh", "{seed}"], 1, {
        "upd_top": ("upd/ooc/seed-{seed}/report.json", {"clk_upd": 120})}),
    Script("flash-ooc", ["bash", "runs/flash-ooc/run.sh", "{seed}"], 1, {
        "flash_port": ("flash/ooc/seed-{seed}/report.json", {"clk": 167})}),
    # eth-ooc places seeds 1 to 4, two at a time, on every call
    Script("eth-ooc", ["bash", "runs/eth-ooc/run.sh"], 2, {
        "eth_port": ("eth/ooc/report{seed}.json", {"clk_eth": 167, "clk_rgmii_rx": 167})}),
]
for unit, targets in (("stream", {"clk_dp": 167, "clk_rx_a": 160, "clk_rx_b": 160}),
                      ("control", {"clk_dp": 167}),
                      ("merge", {"clk_dp": 167}),
                      ("sched", {"clk_dp": 167})):
    SCRIPTS.append(Script(f"front-ooc {unit}", ["bash", "runs/front-ooc/ooc.sh", "{seed}"], 1,
                          {unit: (f"front/ooc/{unit}/seed-{{seed}}/report.json", targets)},
                          env={"UNITS": unit, "JOBS": "1"}))


class Task:
    def __init__(self, script, seed):
        self.script, self.seed = script, seed
        self.command = [word.replace("{seed}", str(seed)) for word in script.command]
        self.label = script.name.replace(" ", "-") + (f"-{seed}" if seed is not None else "")
        self.log = os.path.join(BUILD, "ooc", f"{self.label}.log")
        self.process = None
        self.started = None
        self.status = None

    def reports(self, seeds):
        for seed in ([self.seed] if self.seed is not None else seeds):
            for pattern, _ in self.script.units.values():
                yield os.path.join(BUILD, pattern.format(seed=seed))

    def start(self):
        env = dict(os.environ, BUILD=BUILD, **self.script.env)
        self.handle = open(self.log, "w")
        self.process = subprocess.Popen(self.command, cwd=ROOT, env=env, stdout=self.handle,
                                        stderr=subprocess.STDOUT, start_new_session=True)
        self.started = time.time()
        print(f"start {self.label}: {' '.join(self.command)}"
              + "".join(f" {name}={value}" for name, value in self.script.env.items()), flush=True)

    def stop(self):
        try:
            os.killpg(self.process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
        self.process.wait()


def commit():
    return subprocess.run(["git", "-C", ROOT, "describe", "--always", "--dirty", "--abbrev=7"],
                          capture_output=True, text=True, check=True).stdout.strip()


# Tasks start while their nextpnr runs fit into the free slots. A task past
# the timeout is stopped with its whole process group.
def call(pending, running, free, args):
    while pending or running:
        for task in list(pending):
            slots = min(task.script.slots, args.jobs)
            if slots <= free:
                task.start()
                pending.remove(task)
                running.append(task)
                free -= slots
        time.sleep(2)
        for task in list(running):
            if task.process.poll() is None and time.time() - task.started > args.timeout * 3600:
                task.stop()
                task.status = "timed out"
            elif task.process.poll() is not None:
                task.status = task.process.returncode
            else:
                continue
            task.handle.close()
            running.remove(task)
            free += min(task.script.slots, args.jobs)
            print(f"done  {task.label}: {task.status}", flush=True)


def run(args):
    seeds = [int(seed) for seed in args.seeds]
    units = {unit for script in SCRIPTS for unit in script.units}
    chosen = args.units or sorted(units)
    for unit in chosen:
        if unit not in units:
            raise SystemExit(f"unknown unit {unit}; units are {', '.join(sorted(units))}")

    # Targets can be raised here, never lowered, and a clock can be added.
    targets = {unit: dict(clocks) for script in SCRIPTS for unit, (_, clocks) in script.units.items()}
    for word in args.target:
        unit, _, rest = word.partition(":")
        if unit not in targets:
            raise SystemExit(f"unknown unit in {word}")
        for clock, value in parse_targets([rest]).items():
            if value < targets[unit].get(clock, 0):
                raise SystemExit(f"{word} is below the target of {targets[unit][clock]:g} MHz")
            targets[unit][clock] = value

    tasks = []
    for script in SCRIPTS:
        if not set(script.units) & set(chosen):
            continue
        if "{seed}" in " ".join(script.command):
            tasks += [Task(script, seed) for seed in seeds]
        else:
            tasks.append(Task(script, None))

    start_commit = commit()
    print(f"commit {start_commit}, {len(tasks)} script calls, at most {args.jobs} nextpnr runs at once",
          flush=True)
    os.makedirs(os.path.join(BUILD, "ooc"), exist_ok=True)
    for task in tasks:
        for path in task.reports(seeds):
            if os.path.exists(path):
                os.remove(path)

    # SCRIPT CALLS
    pending, running = list(tasks), []
    try:
        call(pending, running, args.jobs, args)
    finally:
        for task in running:
            task.stop()

    # TABLE
    rows, failures = [], []
    for script in SCRIPTS:
        for unit, (pattern, _) in script.units.items():
            if unit not in chosen:
                continue
            for seed in seeds:
                path = os.path.join(BUILD, pattern.format(seed=seed))
                try:
                    judged = judge(read_report(path), targets[unit])
                except ReportError as error:
                    failures.append(str(error))
                    judged = [(clock, None, target, "FAIL (no report)") for clock, target in targets[unit].items()]
                rows += [(unit, seed, clock, achieved, target, result) for clock, achieved, target, result in judged]
    for task in tasks:
        if task.status != 0:
            failures.append(f"{task.label}: exit {task.status}, log {os.path.relpath(task.log, ROOT)}")
    end_commit = commit()
    if end_commit != start_commit:
        failures.append(f"the tree changed from {start_commit} to {end_commit} during the run")

    lines = ["| Unit | Seed | Clock | Fmax (MHz) | Target (MHz) | Result | Commit |",
             "|---|---|---|---|---|---|---|"]
    for unit, seed, clock, achieved, target, result in rows:
        figure = "missing" if achieved is None else f"{achieved:.2f}"
        lines.append(f"| {unit} | {seed} | {clock} | {figure} | {round(target, 2):g} | {result} | {start_commit} |")
    failed = [row for row in rows if row[5] != "PASS"]
    lines.append("")
    lines += [f"- {failure}" for failure in failures]
    verdict = "PASS" if not failed and not failures else f"FAIL: {len(failed)} of {len(rows)} figures fail, {len(failures)} other problems"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(BUILD, "ooc", "summary.md"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Out-of-context runs of every unit and their Fmax table.")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("check", help="judge one nextpnr report")
    one.add_argument("report")
    one.add_argument("targets", nargs="+", metavar="CLOCK=MHZ")

    every = commands.add_parser("run", help="run every OOC script and print one table")
    every.add_argument("--jobs", type=int, default=4, help="nextpnr runs at once")
    every.add_argument("--seeds", nargs="+", default=["1", "2", "3", "4"])
    every.add_argument("--units", nargs="+", help="only these units")
    every.add_argument("--target", action="append", default=[], metavar="UNIT:CLOCK=MHZ",
                       help="raise or add a target")
    every.add_argument("--timeout", type=float, default=4, help="hours for one script call")

    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    if args.jobs < 1:
        raise SystemExit("--jobs must be at least 1")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
