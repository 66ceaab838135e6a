#!/usr/bin/env python3
"""Write the crossing summary of a routed run (crossings.md) into doc/timing.rst."""

import argparse
import re
import sys

START = ".. crossing table start"
END = ".. crossing table end"
HEADER = ("Module instance", "From", "To", "Kind", "Paths", "Worst ns", "Margin ns")


def read_summary(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        first = lines.index("| Crossing module | From | To | Kinds | Paths | Worst ns | Least margin ns |")
    except ValueError:
        raise SystemExit(f"crossing_table: {path} has no crossing summary")
    rows = []
    for line in lines[first + 2:]:
        if not line.startswith("|"):
            break
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) != 7 or not re.fullmatch(r"\d+", cells[4]):
            raise SystemExit(f"crossing_table: {path}: unparsed row: {line}")
        cells[1] = "pin or PLL" if cells[1] == "<async>" else cells[1]
        rows.append(cells)
    if not rows:
        raise SystemExit(f"crossing_table: {path}: empty crossing summary")
    if not any(re.fullmatch(r"All \d+ crossings are within their bounds\.", line) for line in lines):
        raise SystemExit(f"crossing_table: {path}: not every crossing is within its bound")
    return rows


def rst_table(rows):
    widths = [max(len(HEADER[i]), *(len(row[i]) for row in rows)) for i in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(HEADER[i].ljust(widths[i]) for i in range(len(HEADER))).rstrip(), rule]
    text += ["  ".join(row[i].ljust(widths[i]) for i in range(len(HEADER))).rstrip() for row in rows]
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("crossings", help="crossings.md of a routed seed")
    parser.add_argument("--doc", default="doc/timing.rst")
    args = parser.parse_args()

    rows = read_summary(args.crossings)
    with open(args.doc) as handle:
        lines = handle.read().splitlines()
    if START not in lines or END not in lines:
        raise SystemExit(f"crossing_table: {args.doc} has no '{START}' and '{END}' lines")
    first, last = lines.index(START), lines.index(END)
    table = [START, ""] + rst_table(rows) + ["", END]
    lines[first:last + 1] = table
    with open(args.doc, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"crossing_table: {len(rows)} rows from {args.crossings}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
