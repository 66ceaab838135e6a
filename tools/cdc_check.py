#!/usr/bin/env python3
"""Bound the routed delay of every clock-domain crossing of a placed design."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(__file__))
import sdf_timing  # noqa: E402

# nextpnr clock names and the names used in the clock plan
CLOCK_NAMES = {
    "$glbnet$clk_dp": "clk_dp",
    "$glbnet$clk_eth": "clk_eth",
    "$glbnet$clk_upd": "clk_upd",
    "$glbnet$clk_tx": "clk_tx",
    "$glbnet$clk_rx_a": "clk_rx_a",
    "$glbnet$clk_rx_b": "clk_rx_b",
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": "clk_rgmii_rx",
}

# Dual-clock memories allowed, by the source file of their instance
MEMORY_OWNERS = ("cdc_fifo.v", "upd_buffer.v")


class CheckError(Exception):
    pass


# NETLIST NAMES
class Names:
    """Register names and instance files from the synthesized netlist."""

    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        tops = [module for module in modules.values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.bit_names = defaultdict(list)
        files = defaultdict(Counter)
        for name, net in top["netnames"].items():
            source = net.get("attributes", {}).get("src", "")
            source_file = source.split(":")[0].split("/")[-1]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.bit_names[bit].append((name, index, source_file))
            if "." in name and source_file:
                files[name.rsplit(".", 1)[0]][source_file] += 1
        self.instance_file = {instance: counts.most_common(1)[0][0] for instance, counts in files.items()}
        self.cell_q = {}
        self.cell_type = {}
        self.async_set = set()
        for name, cell in top["cells"].items():
            self.cell_type[name] = cell["type"]
            if cell["type"] == "TRELLIS_FF":
                self.cell_q[name] = cell["connections"]["Q"][0]
                if cell.get("parameters", {}).get("SRMODE") == "ASYNC":
                    self.async_set.add(name)

    def register(self, cell):
        """(instance, leaf, bit, file) names of the register a flop belongs to."""
        bit = self.cell_q.get(cell)
        if bit is None:
            return []
        found = []
        for name, index, source_file in self.bit_names.get(bit, []):
            instance, _, leaf = name.rpartition(".")
            found.append((instance, leaf, index, source_file))
        return found

    def role(self, cell):
        for instance, leaf, index, source_file in self.register(cell):
            if source_file == "cdc_sync.v" and leaf == "meta":
                return "sync", instance
            if source_file == "cdc_reset_sync.v" and leaf == "stage" and index == 0:
                return "reset_sync", instance
            if source_file == "cdc_fifo.v" and leaf in ("wr_gray", "rd_gray"):
                return "gray", f"{instance}.{leaf}"
            if source_file == "cdc_handshake.v" and leaf in ("request_data", "answer_data"):
                return "handshake", f"{instance}.{leaf}"
        return "plain", cell


def launch_class(names, cell_types):
    def classify(cell):
        kind = cell_types.get(cell)
        if kind == "TRELLIS_IO":
            return "pin"
        if kind == "EHXPLLL":
            return "pll"
        if kind == "TRELLIS_FF":
            return names.role(cell)[0]
        return "plain"
    return classify


# NEXTPNR FIGURES
def read_periods(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report:
        raise CheckError(f"{report_path}: no fmax section")
    return {clock: 1000.0 / entry["constraint"] for clock, entry in report["fmax"].items()}


def read_max_delays(log_path):
    """The last block of 'Max delay' lines of the log, that of the routed design."""
    pattern = re.compile(r"^Info: Max delay (<async>|posedge \S+)\s+-> (<async>|posedge \S+)\s*: ([\d.]+) ns$")
    blocks, current = [], None
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Info: Max delay"):
                match = pattern.match(line)
                if not match:
                    raise CheckError(f"{log_path}: unparsed line: {line}")
                if current is None:
                    current = {}
                    blocks.append(current)
                start = match.group(1).replace("posedge ", "")
                end = match.group(2).replace("posedge ", "")
                current[(start, end)] = float(match.group(3))
            else:
                current = None
    if not blocks:
        raise CheckError(f"{log_path}: no 'Max delay' lines")
    return blocks[-1]


def add_clocks(pairs):
    for pair in pairs:
        name, separator, net = pair.partition("=")
        if not separator or not name or not net:
            raise CheckError(f"--clock {pair}: expected NAME=NET")
        CLOCK_NAMES[net] = name


def short(clock):
    return CLOCK_NAMES.get(clock, clock)


# CROSSINGS
def check(sdf_path, netlist_path, report_path, log_path):
    design = sdf_timing.read_sdf(sdf_path)
    names = Names(netlist_path)
    analysis = sdf_timing.Analysis(design, launch_class(names, design.cell_type))
    periods = read_periods(report_path)
    reported = read_max_delays(log_path)
    problems = []

    for clock in set(analysis.pin_clock.values()):
        if clock.startswith("$glbnet$") and clock not in CLOCK_NAMES and clock in periods:
            problems.append(f"clock {clock} has no name in the clock plan")

    groups = {}
    worst_pair = defaultdict(float)
    for cell, data, capture, key, late, early, setup, hold in analysis.endpoints():
        launch, kind = key
        delay = late + setup
        if kind not in ("pin", "pll"):
            worst_pair[(launch, capture)] = max(worst_pair[(launch, capture)], delay)
        elif kind == "pin":
            worst_pair[("<async>", capture)] = max(worst_pair[("<async>", capture)], delay)
        if launch == capture:
            continue
        if capture is None or not capture.startswith("$glbnet$"):
            problems.append(f"{cell}/{data}: clocked by {capture or 'an unknown net'}, "
                            f"reached from {short(launch)}")
            continue

        sink_role, sink_instance = names.role(cell)
        path = analysis.trace((cell, data), key)
        levels = sum(1 for pin_cell, pin in path[1:-1]
                     if pin is not None and design.cell_type.get(pin_cell) == "TRELLIS_COMB"
                     and pin in ("F", "OFX"))
        source_cell = path[0][0]
        destination_period = periods.get(capture)
        source_period = periods.get(launch) if launch != "<async>" else None
        if destination_period is None:
            problems.append(f"no period for {capture}")
            continue

        if sink_role == "sync" and kind == "gray":
            if levels:
                problems.append(f"{sink_instance}: logic between the Gray pointer and its synchronizer")
            label, instance = "Gray pointer", sink_instance
            if source_period is None:
                problems.append(f"{sink_instance}: Gray pointer without a source clock")
                continue
            bound = min(source_period, destination_period)
        elif sink_role == "sync":
            # A synchronizer samples at any time, so a decode glitch ahead of
            # it would be taken as a level. Its input must be a flop, a pin or
            # the PLL's lock output, with no logic between.
            if levels:
                problems.append(f"{sink_instance}: logic between the source and its level synchronizer "
                                f"({source_cell}, {levels} LUT levels)")
            label, instance, bound = ("level" if kind not in ("pin", "pll") else f"level from {kind}",
                                      sink_instance, destination_period)
        elif data == "LSR" and cell in names.async_set:
            # Only a reset synchronizer of a supervised domain sets its flops
            # without a clock, and a glitch there resets the domain, so the
            # request must come straight from a register. Synthesis can drop
            # the stage names, so the request register names the crossing.
            instance = names.role(source_cell)[1]
            if levels or kind in ("pin", "pll"):
                problems.append(f"{instance}: logic or a pin before an asynchronous reset assertion")
            label, bound = "reset assertion", destination_period
        elif sink_role == "reset_sync":
            label, instance, bound = "reset request", sink_instance, destination_period
        elif kind == "handshake":
            label, instance, bound = "handshake data", names.role(source_cell)[1], destination_period
        else:
            problems.append(f"unclassified crossing {short(launch)} -> {short(capture)}: "
                            f"{source_cell} ({kind}) to {cell}/{data}, {delay:.3f} ns")
            continue

        group = (label, instance, launch, capture)
        entry = groups.setdefault(group, {"paths": 0, "delay": 0.0, "levels": 0, "bound": bound,
                                          "source": source_cell, "sink": f"{cell}/{data}"})
        entry["paths"] += 1
        entry["levels"] = max(entry["levels"], levels)
        if delay > entry["delay"]:
            entry.update(delay=delay, source=source_cell, sink=f"{cell}/{data}")

    # Our worst path of each clock pair must be the one nextpnr reports.
    for pair, value in reported.items():
        if pair[1] == "<async>":
            continue
        ours = worst_pair.get(pair)
        if ours is None:
            problems.append(f"nextpnr reports {pair[0]} -> {pair[1]} ({value:.2f} ns), not found in the SDF")
        elif abs(ours - value) > 0.006:
            problems.append(f"{pair[0]} -> {pair[1]}: {ours:.3f} ns from the SDF, {value:.2f} ns from nextpnr")
    for pair in worst_pair:
        if pair[0] != pair[1] and pair[0] != "<async>" and pair not in reported:
            problems.append(f"{pair[0]} -> {pair[1]} found in the SDF, not reported by nextpnr")

    memories = memory_crossings(design, analysis, names, problems)
    return groups, memories, problems, names


def memory_crossings(design, analysis, names, problems):
    """Memories written in one clock and read in another."""
    found = defaultdict(set)
    for cell, kind in design.cell_type.items():
        if kind == "DP16KD":
            instance = re.sub(r"\.\d+\.\d+$", "", cell)
            for pin in ("CLKA", "CLKB"):
                clock = analysis.pin_clock.get((cell, pin))
                if clock:
                    found[instance].add(clock)
        elif kind == "TRELLIS_COMB" and "$DPRAM_COMB" in cell:
            instance = re.sub(r"\.\d+\.\d+\$DPRAM_COMB\d$", "", cell)
            clock = analysis.pin_clock.get((cell, "WCK"))
            if clock:
                found[instance].add(clock)
            # A read address held stable by a handshake is timed as handshake
            # data on its way through the RAM, so only other reads count here.
            for pin in ("A", "B", "C", "D"):
                for launch, kind in analysis.arrival.get((cell, pin), {}):
                    if launch.startswith("$glbnet$") and kind != "handshake":
                        found[instance].add(launch)
    rows = []
    for instance, clocks in sorted(found.items()):
        if len(clocks) < 2:
            continue
        owner = names.instance_file.get(instance.rsplit(".", 1)[0], "")
        if owner not in MEMORY_OWNERS:
            problems.append(f"memory {instance} used in {', '.join(sorted(map(short, clocks)))} "
                            f"outside a crossing module ({owner or 'unknown'})")
        rows.append((instance, owner, sorted(map(short, clocks))))
    return rows


# REPORT
def summary(groups, names):
    """Crossings gathered by the cdc_fifo or cdc_handshake they belong to."""
    owners = {}
    for (label, instance, launch, capture), entry in groups.items():
        owner = instance
        for suffix in (".request_data", ".answer_data", ".wr_gray", ".rd_gray"):
            if owner.endswith(suffix):
                owner = owner[:-len(suffix)]
        parent = owner.rsplit(".", 1)[0]
        if "." in owner and owner.rsplit(".", 1)[1].startswith("sync_") and \
                names.instance_file.get(parent) in ("cdc_fifo.v", "cdc_handshake.v"):
            owner = parent
        slot = owners.setdefault((owner, launch, capture),
                                 {"kinds": set(), "paths": 0, "delay": 0.0, "margin": float("inf")})
        slot["kinds"].add(label)
        slot["paths"] += entry["paths"]
        slot["delay"] = max(slot["delay"], entry["delay"])
        slot["margin"] = min(slot["margin"], entry["bound"] - entry["delay"])
    return owners


def write(groups, memories, problems, out, names):
    lines = ["| Crossing | Kind | From | To | Paths | LUTs | Worst ns | Bound ns | Margin ns | Result |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    failures = 0
    for (label, instance, launch, capture), entry in sorted(
            groups.items(), key=lambda item: (short(item[0][2]), short(item[0][3]), item[0][1])):
        margin = entry["bound"] - entry["delay"]
        result = "pass" if margin > 0 else "FAIL"
        if margin <= 0:
            failures += 1
            problems.append(f"{instance}: {entry['delay']:.3f} ns against {entry['bound']:.3f} ns "
                            f"({entry['source']} to {entry['sink']})")
        lines.append(f"| {instance} | {label} | {short(launch)} | {short(capture)} | {entry['paths']} | "
                     f"{entry['levels']} | {entry['delay']:.3f} | {entry['bound']:.3f} | {margin:.3f} | {result} |")
    lines += ["", "| Crossing module | From | To | Kinds | Paths | Worst ns | Least margin ns |",
              "|---|---|---|---|---|---|---|"]
    for (owner, launch, capture), entry in sorted(
            summary(groups, names).items(), key=lambda item: (item[0][0], short(item[0][1]), short(item[0][2]))):
        lines.append(f"| {owner} | {short(launch)} | {short(capture)} | {', '.join(sorted(entry['kinds']))} | "
                     f"{entry['paths']} | {entry['delay']:.3f} | {entry['margin']:.3f} |")
    lines += ["", "| Dual-clock memory | Module | Clocks |", "|---|---|---|"]
    for instance, owner, clocks in memories:
        lines.append(f"| {instance} | {owner or 'unknown'} | {', '.join(clocks)} |")
    lines.append("")
    if problems:
        lines.append("Problems:")
        lines += [f"- {problem}" for problem in problems]
    else:
        lines.append(f"All {len(groups)} crossings are within their bounds.")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (yosys JSON)")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=NET",
                        help="name a nextpnr clock net that is not in the clock plan")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        add_clocks(args.clock)
        groups, memories, problems, names = check(args.sdf, args.netlist, args.report, args.log)
    except (OSError, ValueError, KeyError, CheckError, sdf_timing.SdfError) as error:
        print(f"cdc_check: {error}", file=sys.stderr)
        return 1
    write(groups, memories, problems, args.out, names)
    if not groups:
        print("cdc_check: no crossing found", file=sys.stderr)
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
