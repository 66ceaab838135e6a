#!/usr/bin/env python3
"""Write the FIFO high-water include of the top-level testbench for the synthesized netlist.

The FIFO list comes from the include that tb/top/fifo_probes.py writes for the
RTL, so both runs watch the same FIFOs. Synthesis drops the level outputs that
nothing reads, so the levels are rebuilt from the pointer registers as cdc_fifo
forms them. Every net the include reads must trace back through the netlist's
assigns to a cell output, or the script fails."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {
    "LUT4": {"Z"}, "TRELLIS_FF": {"Q"}, "CCU2C": {"S0", "S1", "COUT"},
    "TRELLIS_DPR16X4": {"DO"}, "DP16KD": None, "MULT18X18D": None,
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB"},
    "DCCA": {"CLKO"}, "CLKDIVF": {"CDIVX"}, "ECLKSYNCB": {"ECLKO"}, "ECLKBRIDGECS": {"ECSOUT"},
    "DELAYF": {"Z", "CFLAG"}, "IDDRX1F": {"Q0", "Q1"}, "IDDRX2F": {"Q0", "Q1", "Q2", "Q3"},
    "ODDRX1F": {"Q"}, "ODDRX2F": {"Q"}, "IFS1P3DX": {"Q"}, "OFS1P3DX": {"Q"}, "OFS1P3BX": {"Q"},
    "$_TBUF_": {"Y"}, "USRMCLK": set(),
}
PATTERN_OUTPUTS = {"DP16KD": re.compile(r"DO[AB]\d+$"), "MULT18X18D": re.compile(r"(P\d+|SIGNEDP)$")}

ELEMENT = re.compile(r"\s*(?:(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)|(\\\S+|[A-Za-z_][\w$]*)"
                     r"\s*(?:\[(\d+)(?::(\d+))?\])?)\s*")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")

# Nets of one cdc_fifo that the include reads, with the rebuilt levels.
SINGLE = ("wr_clk", "rd_clk", "wr_rst", "rd_rst", "wr_hold", "rd_hold", "head_valid")
POINTERS = ("wr_binary", "rd_binary_at_wr", "wr_binary_at_rd", "rd_binary")


class Netlist:
    def __init__(self, text, top):
        # Kept hierarchy leaves other modules in the file. Their output ports
        # drive nets of the top, and only the top's own nets are traced.
        modules = re.split(r"^endmodule\s*$", text, flags=re.M)
        body = None
        self.outputs = dict(OUTPUTS)
        for module in modules:
            header = re.search(r"^module (\\?\S+?)\s*\(", module, re.M)
            if not header:
                continue
            name = header.group(1).lstrip("\\")
            if name == top:
                body = module
            else:
                self.outputs[name] = set(re.findall(
                    r"^\s*output\s+(?:signed\s+)?(?:\[\d+:\d+\]\s+)?(\\?\S+)\s*;", module, re.M))
        if body is None:
            raise SystemExit(f"no module {top} in the netlist")

        self.widths = {}
        self.driven = set()
        self.alias = {}
        self.inputs = set()
        cell = None
        in_pins = False
        for line in body.splitlines():
            declared = DECLARATION.match(line)
            if declared:
                kind, high, low, name = declared.groups()
                self.widths[name] = (int(high), int(low)) if high is not None else (0, 0)
                if kind == "input":
                    self.inputs.add(name)
                continue
            stripped = line.strip()
            if stripped.startswith("assign "):
                left, right = stripped[len("assign "):].rstrip(";").split(" = ", 1)
                lhs, rhs = self.bits(left), self.bits(right)
                if len(lhs) != len(rhs):
                    raise SystemExit(f"assign widths differ: {stripped[:120]}")
                for target, source in zip(lhs, rhs):
                    self.alias[target] = source
                continue
            if re.match(r"^  \) \S+\s+\($", line):
                in_pins = True
                continue
            # An escaped type name ends in a space of its own, so two spaces
            # can separate it from the instance name.
            start = re.match(r"^  (\S+)\s+(#\(|\\\S+\s+\(|[\w$]+\s+\()$", line)
            if start and start.group(1) not in ("module", "wire", "reg", "assign"):
                cell = start.group(1).lstrip("\\")
                if cell not in self.outputs:
                    raise SystemExit(f"cell type {cell} has no known outputs")
                in_pins = not start.group(2).startswith("#")
                continue
            if stripped == ");":
                cell, in_pins = None, False
                continue
            pin = PIN.match(line)
            if pin and cell and in_pins and self.is_output(cell, pin.group(1)):
                for bit in self.bits(pin.group(2)):
                    self.driven.add(bit)

    def is_output(self, cell, pin):
        if self.outputs[cell] is None:
            return bool(PATTERN_OUTPUTS[cell].match(pin))
        return pin in self.outputs[cell]

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            expression = expression[1:expression.rindex("}")]
        result = []
        for part in expression.split(","):
            if not part.strip():
                continue
            element = ELEMENT.fullmatch(part)
            if not element:
                raise SystemExit(f"unparsed netlist expression: {part.strip()[:120]}")
            size, base, digits, name, high, low = element.groups()
            if size:
                result += [("constant", n) for n in range(int(size))]
            elif high is None:
                top, bottom = self.widths.get(name, (0, 0))
                result += [(name, n) for n in range(top, bottom - 1, -1)]
            else:
                bottom = int(low) if low is not None else int(high)
                result += [(name, n) for n in range(int(high), bottom - 1, -1)]
        return result

    def source(self, bit):
        seen = set()
        while bit in self.alias and bit not in self.driven:
            if bit in seen:
                return None
            seen.add(bit)
            bit = self.alias[bit]
        if bit in self.driven or bit[0] in self.inputs or bit[0] == "constant":
            return bit
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl_probes", help="include written by tb/top/fifo_probes.py")
    parser.add_argument("netlist", help="write_verilog output of the synthesized top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", default="dut.netlist")
    parser.add_argument("--top", default="wrasse_top")
    args = parser.parse_args()

    fifos = re.findall(r'"fifo (dut\.\S+) %0d %0d (\d+)\\n"', Path(args.rtl_probes).read_text())
    if not fifos:
        raise SystemExit("no FIFOs in the RTL include")
    netlist = Netlist(Path(args.netlist).read_text(), args.top)

    problems = []
    lines = []
    for number, (path, depth) in enumerate(fifos):
        local = path[len("dut."):]
        width = int(depth).bit_length()

        def net(name):
            return f"{args.instance}.\\{local}.{name} "

        for name in SINGLE + POINTERS:
            full = f"\\{local}.{name}"
            if full not in netlist.widths:
                problems.append(f"{local}.{name}: not in the netlist")
                continue
            top, bottom = netlist.widths[full]
            wanted = width if name in POINTERS else 1
            if top - bottom + 1 != wanted:
                problems.append(f"{local}.{name}: {top - bottom + 1} bits, expected {wanted}")
            for n in range(bottom, top + 1):
                found = netlist.source((full, n))
                if found is None:
                    problems.append(f"{local}.{name}[{n}]: no driver")
                elif found[0] == "constant" and name not in ("wr_hold", "rd_hold"):
                    problems.append(f"{local}.{name}[{n}]: constant")

        lines += [
            f"    integer fifo_write_{number} = 0, fifo_read_{number} = 0;",
            f"    wire [{width - 1}:0] fifo_write_level_{number} = "
            f"{net('wr_binary')} - {net('rd_binary_at_wr')};",
            f"    wire [{width - 1}:0] fifo_read_level_{number} = "
            f"{net('wr_binary_at_rd')} - {net('rd_binary')} + {{{width - 1}'d0, {net('head_valid')}}};",
            f"    always @(posedge {net('wr_clk')})",
            f"        if (!{net('wr_rst')} && !{net('wr_hold')} && "
            f"fifo_write_level_{number} > fifo_write_{number})",
            f"            fifo_write_{number} = fifo_write_level_{number};",
            f"    always @(posedge {net('rd_clk')})",
            f"        if (!{net('rd_rst')} && !{net('rd_hold')} && "
            f"fifo_read_level_{number} > fifo_read_{number})",
            f"            fifo_read_{number} = fifo_read_level_{number};",
        ]
    if problems:
        for problem in problems:
            print("FAIL:", problem)
        return 1

    lines += ["    task automatic report_fifos;", "        begin", "            if (report != 0) begin"]
    for number, (path, depth) in enumerate(fifos):
        lines.append(f"                $fwrite(report, \"fifo {path} %0d %0d {depth}\\n\", "
                     f"fifo_write_{number}, fifo_read_{number});")
    lines += ["            end", "        end", "    endtask", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(fifos)} FIFOs traced in the netlist: " + ", ".join(p for p, _ in fifos))
    return 0


if __name__ == "__main__":
    sys.exit(main())
