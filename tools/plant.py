#!/usr/bin/env python3
"""Planted-fault check: draw faults into a table, then show that the checks catch each one."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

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


def run_one(row, check, keep):
    # row None runs the check on the tree without a fault, which must pass, so
    # that a check failing for another reason is never counted as a catch.
    folder = tempfile.mkdtemp(prefix="planted-%s-" % (row["id"] if row else "none"))
    try:
        plant(row, folder)
    except RuntimeError as error:
        return row, "error", str(error)
    build = os.path.join(folder, "build")
    os.makedirs(build, exist_ok=True)
    result = subprocess.run(check, shell=True, cwd=folder, capture_output=True, text=True,
                            timeout=3600)
    tail = (result.stdout + result.stderr).strip().split("\n")[-3:]
    if not keep:
        shutil.rmtree(folder, ignore_errors=True)
    if row is None:
        return row, "clean" if result.returncode == 0 else "failing", " | ".join(tail)
    return row, "caught" if result.returncode != 0 else "missed", " | ".join(tail)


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
    p_run.add_argument("--check", required=True, help="command that must fail on each fault")
    p_run.add_argument("--jobs", type=int, default=4)
    p_run.add_argument("--keep", action="store_true")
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
    failures = 0
    baseline = "not run"
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, row, args.check, args.keep) for row in [None] + rows]
        for future in concurrent.futures.as_completed(futures):
            row, verdict, tail = future.result()
            if row is None:
                print("no fault: check %s (%s)" % (verdict, tail))
                baseline = verdict
                continue
            print("fault %s %s:%s %s: %s (%s)" % (row["id"], row["file"], row["line"],
                                                 row["operator"], verdict, tail))
            if verdict != "caught":
                failures += 1
    print("%d planted, %d caught, %d not caught, check without a fault %s"
          % (len(rows), len(rows) - failures, failures, baseline))
    return 1 if failures or baseline != "clean" else 0


if __name__ == "__main__":
    sys.exit(main())
