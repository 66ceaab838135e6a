#!/usr/bin/env python3
"""Planted-fault check: draw faults into a table, then show that the checks catch each one."""

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted", "table.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "planted", "state", "note"]

# OPERATORS
# Each takes a source line and returns the faulty line, or None where it
# does not apply. The list is fixed; draws only pick from it.


def swap_plus_minus(text):
    match = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(\{])", text)
    if not match:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return text[:match.start(1)] + other + text[match.end(1):]


def swap_and_or(text):
    match = re.search(r"(?<![&|])([&|])(?![&|=])", text)
    if not match:
        return None
    other = "|" if match.group(1) == "&" else "&"
    return text[:match.start(1)] + other + text[match.end(1):]


def negate_condition(text):
    match = re.search(r"\bif \((.*)\)", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def shift_constant(text):
    match = re.search(r"(\d+)'d(\d+)", text)
    if match:
        value = int(match.group(2)) + 1
        if value >= 1 << int(match.group(1)):
            value = 0
        return text[:match.start(2)] + str(value) + text[match.end(2):]
    return None


def flip_bit_literal(text):
    match = re.search(r"1'b([01])", text)
    if not match:
        return None
    return text[:match.start(1)] + ("0" if match.group(1) == "1" else "1") + text[match.end(1):]


def swap_compare(text):
    # Only inside an if condition, where <= cannot be an assignment.
    condition = re.search(r"\bif \((.*)\)", text)
    if not condition:
        return None
    match = re.search(r" (<|>|<=|>=) ", condition.group(1))
    if not match:
        return None
    start = condition.start(1) + match.start(1)
    end = condition.start(1) + match.end(1)
    other = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}[match.group(1)]
    return text[:start] + other + text[end:]


def halve_frequency(text):
    match = re.search(r"FREQUENCY (PORT|NET) \"?[\w\[\]./]+\"? ([\d.]+) MHz", text)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start(2)] + ("%g" % value) + text[match.end(2):]


def change_io_type(text):
    match = re.search(r"IO_TYPE=(\w+)", text)
    if not match:
        return None
    other = "LVCMOS25" if match.group(1) != "LVCMOS25" else "LVCMOS33"
    return text[:match.start(1)] + other + text[match.end(1):]


RTL_OPERATORS = [swap_plus_minus, swap_and_or, negate_condition, shift_constant,
                 flip_bit_literal, swap_compare]
CONSTRAINT_OPERATORS = [halve_frequency, change_io_type]
OPERATORS = {op.__name__: op for op in RTL_OPERATORS + CONSTRAINT_OPERATORS}


def in_regions(lines, regions):
    """Line numbers inside the named sections, each from its capitals comment
    (// NAME) to the next one."""
    inside, current = set(), None
    for number, text in enumerate(lines, 1):
        label = re.match(r"\s*// ([A-Z][A-Z0-9 _]*)$", text)
        if label:
            current = label.group(1)
            if current in regions:
                regions[current] += 1
        elif current in regions:
            inside.add(number)
    return inside


def code_lines(path, regions=None):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    if regions is not None:
        found = {name: 0 for name in regions}
        allowed = in_regions(lines, found)
        missing = [name for name, count in found.items() if count != 1]
        if missing:
            sys.exit("%s: no single section %s" % (path, ", ".join(missing)))
    result = []
    for number, text in enumerate(lines, 1):
        if regions is not None and number not in allowed:
            continue
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if stripped.startswith("`") or stripped.startswith("module") or "parameter" in stripped:
            continue
        # Declarations only give power-up values, which every reset overrides.
        if re.match(r"(reg|wire|input|output|inout|integer|genvar|function|localparam)\b", stripped):
            continue
        result.append((number, text))
    return result


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["note"] = row.get("note") or ""
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, files, operators, regions=None):
    rng = random.Random(seed)
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = []
    for path in files:
        for number, text in code_lines(path, regions):
            for op in operators:
                planted = op(text)
                if planted is not None and planted != text and (path, str(number)) not in taken:
                    candidates.append((path, number, op.__name__, text, planted))
    if len(candidates) < count:
        sys.exit("not enough candidate lines")
    drawn = []
    while len(drawn) < count:
        pick = rng.choice(candidates)
        if any(pick[0] == d[0] and pick[1] == d[1] for d in drawn):
            continue
        drawn.append(pick)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    for path, number, op, text, planted in drawn:
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": op,
                     "original": text.strip(), "planted": planted.strip(), "state": "active",
                     "note": ""})
        next_id += 1
    write_table(rows)
    return drawn


def plant(row, folder):
    # The copy is of the committed tree, so work in progress never reaches it.
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, check=True,
                             capture_output=True)
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)
    if row is None:
        return
    path = os.path.join(folder, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        raise RuntimeError("line %s of %s is gone" % (row["line"], row["file"]))
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["planted"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# CHECK SELECTION
# A check reads a file when its recipe, a file the recipe names, or the folder
# of a testbench the recipe names, gives the file's path or name, a wildcard
# that matches it, or for Verilog its module name (benches that list modules
# and add the .v themselves). Reading too much only costs time, and a fault
# that the selected checks miss fails the run.

TEXT_SKIP = (".md", ".rst", ".hex", ".json", ".vvp")


def recipe(folder, make, target):
    # A dry run prints the commands with every variable and wildcard expanded.
    result = subprocess.run(make + ["-n", target], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("make -n %s failed: %s" % (target, result.stderr.strip()))
    return result.stdout


def check_text(folder, text):
    paths = []
    for token in re.findall(r"[\w./-]+", text):
        path = os.path.normpath(os.path.join(folder, token))
        if not path.startswith(folder + os.sep) or not os.path.isfile(path):
            continue
        relative = os.path.relpath(path, folder)
        paths.append(relative)
        if relative.startswith("tb" + os.sep):
            bench = os.path.dirname(relative)
            paths += [os.path.join(bench, name) for name in sorted(os.listdir(os.path.join(folder, bench)))]
    texts = [text]
    for relative in sorted(set(paths)):
        full = os.path.join(folder, relative)
        if relative.endswith(TEXT_SKIP) or not os.path.isfile(full):
            continue
        try:
            with open(full) as handle:
                texts.append(handle.read())
        except UnicodeDecodeError:
            continue
    # A bench that copies the whole of rtl/ into a planted folder names the
    # files it compiles from there again, so copy lines are left out.
    lines = "\n".join(texts).split("\n")
    return "\n".join(line for line in lines if not re.match(r"\s*cp\s", line))


def names(text, path):
    name = os.path.basename(path)
    stem, extension = os.path.splitext(name)
    words = [re.escape(name)]
    if extension in (".v", ".sv"):
        words.append(re.escape(stem))
    if re.search(r"(?<![\w.-])(%s)(?![\w-])" % "|".join(words), text):
        return True
    for token in re.findall(r"[\w./$\"'{}-]*\*[\w.*-]*", text):
        pattern = re.sub(r"^.*\$\{?\w+\}?/", "", token.replace('"', "").replace("'", ""))
        if not re.search(r"\.\w+$", pattern):
            continue
        if fnmatch.fnmatchcase(path if "/" in pattern else name, pattern):
            return True
    return False


def check_texts(folder, make, stages):
    return {target: check_text(folder, recipe(folder, make, target))
            for targets in stages for target in targets}


def select(texts, stages, path):
    """The targets of each stage that read path."""
    return [[target for target in targets if names(texts[target], path)] for targets in stages]


def run_one(row, make, stages, full, keep):
    # row None runs the full check on the tree without a fault, which must
    # pass, so that a check failing for another reason is never counted as a
    # catch. A faulty copy runs the stages one after the other and stops at
    # the first that fails.
    folder = tempfile.mkdtemp(prefix="planted-%s-" % (row["id"] if row else "none"))
    try:
        verdict, detail, ran = run_stages(row, folder, make, stages, full)
    finally:
        if not keep:
            shutil.rmtree(folder, ignore_errors=True)
    return row, verdict, detail, ran


def run_stages(row, folder, make, stages, full):
    try:
        plant(row, folder)
        chosen = [[full]] if row is None else select(check_texts(folder, make, stages), stages,
                                                     row["file"])
    except RuntimeError as error:
        return "error", str(error), []
    if not any(chosen):
        return "error", "no check reads %s" % row["file"], []
    os.makedirs(os.path.join(folder, "build"), exist_ok=True)
    ran, failed, stopped, tail = [], [], None, ""
    for targets in chosen:
        if not targets:
            continue
        ran += targets
        failed, stopped, tail = run_targets(folder, make, targets)
        if failed or stopped:
            break
    if stopped:
        return "error", "%s (%s)" % (stopped, tail), ran
    if row is None:
        return "failing" if failed else "clean", tail, ran
    if failed:
        return "caught", "by %s (%s)" % (" ".join(failed), tail), ran
    return "missed", tail, ran


def run_targets(folder, make, targets, timeout=3600):
    """Run each target in its own make, side by side. The first to fail stops
    the others, because the fault is caught by then."""
    logs, processes = {}, {}
    for target in targets:
        logs[target] = tempfile.TemporaryFile(mode="w+")
        processes[target] = subprocess.Popen(make + [target], cwd=folder, stdout=logs[target],
                                             stderr=subprocess.STDOUT, start_new_session=True)
    groups = [process.pid for process in processes.values()]
    failed, stopped, deadline = [], None, time.monotonic() + timeout
    while processes and not failed and not stopped:
        time.sleep(1)
        for target, process in list(processes.items()):
            if process.poll() is None:
                continue
            del processes[target]
            logs[target].seek(0)
            # A check stopped by a signal from outside has shown nothing
            # about the fault, so it is not counted as failing.
            if process.returncode < 0 or re.search(r"\] (Terminated|Killed|Interrupt|Hangup)$",
                                                   logs[target].read(), re.M):
                stopped = "%s killed" % target
            elif process.returncode != 0:
                failed.append(target)
        if time.monotonic() > deadline:
            stopped = "time-out"
    for process in processes.values():
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()

    # A recipe shell killed from outside can leave its simulator running.
    for group in groups:
        try:
            os.killpg(group, signal.SIGKILL)
        except ProcessLookupError:
            pass
    logs[(failed or targets)[-1]].seek(0)
    tail = " | ".join(logs[(failed or targets)[-1]].read().strip().split("\n")[-3:])
    for log in logs.values():
        log.close()
    return failed, stopped, tail


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int, default=1)
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--kind", choices=["rtl", "constraint"], default="rtl")
    p_draw.add_argument("--region", action="append",
                        help="draw only inside this capitals section comment (repeatable)")
    p_draw.add_argument("files", nargs="+")
    p_run = sub.add_parser("run")
    p_run.add_argument("--make", required=True, help="make command for a copy, without targets")
    p_run.add_argument("--stage", action="append", required=True,
                       help="targets of one stage, the cheaper stages first (repeatable)")
    p_run.add_argument("--full", required=True, help="target that runs every stage")
    p_run.add_argument("--jobs", type=int, default=4)
    p_run.add_argument("--keep", action="store_true")
    p_run.add_argument("--list", action="store_true",
                       help="print the checks of each fault and run nothing")
    args = parser.parse_args()

    if args.command == "draw":
        operators = RTL_OPERATORS if args.kind == "rtl" else CONSTRAINT_OPERATORS
        regions = None if not args.region else args.region
        for path, number, op, text, planted in draw(args.count, args.seed, args.files, operators,
                                                    regions):
            print("%s:%d %s\n  - %s\n  + %s" % (path, number, op, text.strip(), planted.strip()))
        return 0

    rows = [row for row in read_table() if row["state"] == "active"]
    if len(rows) < 3 or not any(not row["file"].startswith("rtl/") for row in rows):
        print("table needs at least three faults, one outside rtl/")
        return 1
    make = args.make.split()
    stages = [stage.split() for stage in args.stage]
    if args.list:
        return list_checks(rows, check_texts(ROOT, make, stages), stages)

    # The copy without a fault runs everything and takes longest, so it goes
    # first, then the faults with the most checks.
    texts = check_texts(ROOT, make, stages)
    weights = {}
    for row in rows:
        weights[row["id"]] = sum(len(targets) for targets in select(texts, stages, row["file"]))
    order = [None] + sorted(rows, key=lambda row: -weights[row["id"]])
    failures = 0
    baseline = "not run"
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, row, make, stages, args.full, args.keep) for row in order]
        for future in concurrent.futures.as_completed(futures):
            row, verdict, detail, ran = future.result()
            if row is None:
                print("no fault: check %s (%s)" % (verdict, detail), flush=True)
                baseline = verdict
                continue
            print("fault %s %s:%s %s: %s %s, started %s" % (row["id"], row["file"], row["line"],
                                                           row["operator"], verdict, detail,
                                                           " ".join(ran) or "nothing"), flush=True)
            if verdict != "caught":
                failures += 1
    print("%d planted, %d caught, %d not caught, check without a fault %s"
          % (len(rows), len(rows) - failures, failures, baseline))
    return 1 if failures or baseline != "clean" else 0


def list_checks(rows, texts, stages):
    status = 0
    for row in rows:
        chosen = select(texts, stages, row["file"])
        text = " then ".join(" ".join(targets) for targets in chosen if targets)
        if not text:
            text = "no check reads the file"
            status = 1
        print("fault %s %s:%s: %s" % (row["id"], row["file"], row["line"], text))
    return status


if __name__ == "__main__":
    sys.exit(main())
