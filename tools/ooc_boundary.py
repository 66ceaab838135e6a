#!/usr/bin/env python3
import argparse
import json
import sys


def read_ports(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise SystemExit(f"{path}: no module {top}")
    ports = [(name, port["direction"], len(port["bits"])) for name, port in modules[top]["ports"].items()]
    if not ports:
        raise SystemExit(f"{path}: module {top} has no ports")
    return ports


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def wrapper(top, clock, ports):
    directions = {name: direction for name, direction, _ in ports}
    if directions.get(clock) != "input":
        raise SystemExit(f"{top}: no input port {clock}")
    inout = [name for name, direction, _ in ports if direction not in ("input", "output")]
    if inout:
        raise SystemExit(f"{top}: port {inout[0]} is neither input nor output")

    lines = [f"// Boundary registers around {top}, written by tools/ooc_boundary.py.",
             "`timescale 1ns / 1ps",
             "`default_nettype none",
             "",
             f"module {top}_ooc ("]
    declarations = []
    for name, direction, bits in ports:
        if direction == "input":
            declarations.append(f"    input  wire {width(bits)}{name}")
        else:
            declarations.append(f"    output reg  {width(bits)}{name} = {bits}'d0")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    for name, direction, bits in ports:
        if name == clock:
            continue
        if direction == "input":
            lines.append(f"    reg  {width(bits)}{name}_q = {bits}'d0;")
        else:
            lines.append(f"    wire {width(bits)}{name}_d;")
    lines.append("")

    lines.append(f"    always @(posedge {clock}) begin")
    for name, direction, _ in ports:
        if name == clock:
            continue
        if direction == "input":
            lines.append(f"        {name}_q <= {name};")
        else:
            lines.append(f"        {name} <= {name}_d;")
    lines.append("    end")
    lines.append("")

    connections = []
    for name, direction, _ in ports:
        if name == clock:
            connections.append(f"        .{name}({name})")
        else:
            suffix = "_q" if direction == "input" else "_d"
            connections.append(f"        .{name}({name}{suffix})")
    lines.append(f"    {top} unit (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("`default_nettype wire")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Register every port of a unit on one clock.")
    parser.add_argument("ports", help="yosys JSON of the elaborated unit")
    parser.add_argument("top")
    parser.add_argument("clock")
    args = parser.parse_args()
    sys.stdout.write(wrapper(args.top, args.clock, read_ports(args.ports, args.top)))


if __name__ == "__main__":
    main()
