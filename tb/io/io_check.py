#!/usr/bin/env python3
import importlib.util
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Cells the I/O shell must place: two PLLs, three edge clock dividers and
# synchronizers, one bridge, 8 IDDRX2F and 10 ODDRX2F in IOLOGIC, and 5
# IDDRX1F and 6 ODDRX1F in the top-side SIOLOGIC.
CELLS = {"EHXPLLL": 2, "CLKDIVF": 3, "ECLKSYNCB": 3, "ECLKBRIDGECS": 1,
         "IOLOGIC": 18, "SIOLOGIC": 11, "TRELLIS_IO": 40}
EDGE_CLOCKS = [("shell.transmit.eclk", 7, 1), ("shell.transmit.eclk", 6, 1),
               ("shell.receive_a.eclk", 2, 0), ("shell.receive_b.eclk", 2, 1)]
DERIVED = [("shell.clk_eth90", 125.0), ("shell.eclk_tx", 240.0)]
ROUTED_CLOCKS = ["clk_dp", "clk_eth", "clk_upd", "clk_tx", "clk_rx_a", "clk_rx_b",
                 "rgmii_rxc"]
PLL_TILES = {"PLL0_UL": {"CLKI_DIV": 0, "CLKFB_DIV": 4, "CLKOP_DIV": 5},
             "PLL0_LL": {"CLKI_DIV": 4, "CLKFB_DIV": 47, "CLKOP_DIV": 2}}


def load_pinplan():
    spec = importlib.util.spec_from_file_location(
        "pinplan", os.path.join(ROOT, "syn", "pinplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main(directory):
    errors = []
    log_path = os.path.join(directory, "nextpnr.log")
    config_path = os.path.join(directory, "io_check.config")
    for path in (log_path, config_path):
        if not os.path.isfile(path):
            print("ERROR: missing %s" % path)
            return 1
    log = open(log_path).read()
    config = open(config_path).read()

    # run and messages
    if "Program finished normally." not in log:
        errors.append("nextpnr did not finish normally")
    for line in log.splitlines():
        if line.startswith("ERROR") or line.startswith("Warning"):
            errors.append("nextpnr: " + line)

    # every constrained clock was found
    pinplan = load_pinplan()
    lpf = open(pinplan.LPF).read()
    locate, _, port_freq, net_freq, lpf_errors = pinplan.parse_lpf(lpf)
    errors += lpf_errors
    for name, mhz in list(port_freq.items()) + list(net_freq.items()):
        if "constraining clock net '%s' to %.2f MHz" % (name, mhz) not in log:
            errors.append("clock %s not constrained at %g MHz" % (name, mhz))
    for net, mhz in DERIVED:
        if "Derived frequency constraint of %.1f MHz for net %s\n" % (mhz, net) not in log:
            errors.append("no derived %g MHz constraint on %s" % (mhz, net))

    # every port on its LPF ball
    pins = pinplan.load_pins(pinplan.IODB)
    placed = dict(re.findall(r"pin '([^']+)\$tr_io' constrained to Bel 'X(\d+/Y\d+/PIO\w)'", log))
    for port, ball in locate.items():
        pin = pins[ball]
        bel = "%d/Y%d/PIO%s" % (pin.col, pin.row, pin.pio)
        if placed.get(port) != bel:
            errors.append("%s placed at %s, LPF says %s (X%s)" % (port, placed.get(port), ball, bel))

    # cells
    for cell, count in CELLS.items():
        match = re.search(r"^Info:\s+%s:\s+(\d+)/" % cell, log, re.M)
        if not match or int(match.group(1)) != count:
            errors.append("%s used %s times, expected %d"
                          % (cell, match.group(1) if match else "no", count))
    for net, bank, index in EDGE_CLOCKS:
        if "Promoted '%s' to bank %d ECLK%d." % (net, bank, index) not in log:
            errors.append("%s not on bank %d ECLK%d" % (net, bank, index))

    # timing after routing
    final = log[log.rfind("Info: Routing complete"):] if "Info: Routing complete" in log else ""
    for clock in ROUTED_CLOCKS:
        match = re.search(r"Max frequency for clock\s+'\$glbnet\$%s[^']*': ([0-9.]+) MHz \((PASS|FAIL)"
                          % re.escape(clock), final)
        if not match:
            errors.append("no routed frequency for %s" % clock)
        elif match.group(2) != "PASS":
            errors.append("%s fails at %s MHz" % (clock, match.group(1)))

    # bitstream settings
    if config.count("DIFFRESISTOR 100") != 10:
        errors.append("%d inputs with DIFFRESISTOR 100, expected 10"
                      % config.count("DIFFRESISTOR 100"))
    if config.count("BASE_TYPE OUTPUT_LVDS") != 20 or config.count("BASE_TYPE INPUT_LVDS") != 20:
        errors.append("LVDS buffer count off")
    if len(re.findall(r"DELAY\.DEL_VALUE 0010101", config)) != 8:
        errors.append("DELAYF of 21 taps not on all 8 receive pairs")
    if config.count("LOADNMUX LOADN") != 8:
        errors.append("%d delays take LOADN from the fabric, expected 8" % config.count("LOADNMUX LOADN"))
    for tile, words in PLL_TILES.items():
        block = re.search(r"^\.tile_group \S+:%s[^\n]*\n(.*?)(?:\n\n|\Z)" % tile, config,
                          re.S | re.M)
        if not block:
            errors.append("no PLL configured at %s" % tile)
            continue
        for word, value in words.items():
            match = re.search(r"word: %s (\d+)" % word, block.group(1))
            if not match or int(match.group(1), 2) != value:
                errors.append("%s %s is not %d" % (tile, word, value))

    for error in errors:
        print("ERROR: " + error)
    if not errors:
        print("io-check: %d ports on their balls, every primitive placed, routed, "
              "every clock met" % len(locate))
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: io_check.py BUILD_DIRECTORY")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
