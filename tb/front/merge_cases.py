#!/usr/bin/env python3
"""Stimulus and checks for the merge and sequence removal testbench.

gen CASE DIR writes the link streams, tables and the expected outcome.
check CASE DIR compares the testbench log with model/wrasse/fixed.py."""

import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from wrasse import fixed  # noqa: E402

TONES = int(os.environ.get("TONES", "64"))
ANTENNAS_PER_LINK = 16
TIMEOUT = 500
HOLD_LIMIT = 256

OP_WRITE, OP_IDLE, OP_RESET, OP_STOP = 0, 1, 2, 3
KIND_SAMPLE, KIND_START, KIND_END, KIND_ABORT = 0, 1, 2, 3


# STIMULUS
class Link:
    def __init__(self):
        self.ops = []

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFFFF)
            self.ops.append((OP_IDLE, step, 0))
            cycles -= step

    def write(self, kind, data):
        self.ops.append((OP_WRITE, 0, (kind << 34) | (data & 0xFFFFFFFF)))

    def reset(self, cycles):
        self.ops.append((OP_RESET, cycles, 0))

    def words(self):
        return ["%016x" % ((op << 60) | (count << 36) | data)
                for op, count, data in self.ops + [(OP_STOP, 0, 0)]]


def pack(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def send_frame(link, rng, user, symbol, x_re, x_im, half, tones=TONES, ending=KIND_END,
               gap=1, stall_at=None, stall=0):
    """Writes one half: START x2, samples tone by tone, then END or ABORT.

    tones below TONES cut the frame short before its ending token."""
    link.write(KIND_START, (((0x1000 | user) & 0xFFFF) << 16) | symbol)
    link.idle(gap)
    link.write(KIND_START, 0)
    count = 0
    for tone in range(tones):
        for antenna in range(ANTENNAS_PER_LINK):
            column = antenna + ANTENNAS_PER_LINK * half
            if stall_at is not None and count == stall_at:
                link.idle(stall)
            link.idle(gap if rng.random() < 0.9 else 0)
            link.write(KIND_SAMPLE, pack(x_re[tone, column], x_im[tone, column]))
            count += 1
    if ending is not None:
        link.idle(gap)
        link.write(ending, 0)


def random_samples(rng):
    x_re = rng.integers(-32767, 32768, size=(TONES, 32))
    x_im = rng.integers(-32767, 32768, size=(TONES, 32))
    # extremes in the first tones
    x_re[0, :] = 32767
    x_im[0, :] = -32767
    x_re[1, :] = -32767
    x_im[1, :] = -32767
    return x_re, x_im


def random_table(rng):
    s_re = rng.integers(-32768, 32768, size=(16, TONES))
    s_im = rng.integers(-32768, 32768, size=(16, TONES))
    s_re[:, 0] = -32768
    s_im[:, 0] = -32768
    s_re[:, 1] = 32767
    s_im[:, 1] = -32768
    # half an LSB after the shift, to catch the rounding
    s_re[:, 2:4] = 16384
    s_im[:, 2:4] = 0
    return s_re, s_im


def build(case, rng):
    """Returns links, config, control settings and the expected outcome."""
    a, b = Link(), Link()
    config = [0] * 64
    control = {"stream_enable": 1, "ready_toggle": 0, "reset_cycle": 0, "holds": []}
    expect = {"symbols": [], "counts": {}, "holds": []}
    frames = {}

    def user_config(user, sequence, enable=1):
        config[user] = (sequence << 4) | enable

    def symbol(user, number, outcome, a_kw=None, b_kw=None, skew=0):
        x_re, x_im = random_samples(rng)
        frames["%d:%d" % (user, number)] = (x_re.tolist(), x_im.tolist())
        if skew >= 0:
            b.idle(skew)
        else:
            a.idle(-skew)
        if a_kw is not False:
            send_frame(a, rng, user, number, x_re, x_im, 0, **(a_kw or {}))
        if b_kw is not False:
            send_frame(b, rng, user, number, x_re, x_im, 1, **(b_kw or {}))
        if outcome:
            expect["symbols"].append({"user": user, "symbol": number, "outcome": outcome,
                                      "sequence": config[user] >> 4 & 15})

    def gap(cycles):
        a.idle(cycles)
        b.idle(cycles)

    def align():
        """Pads the shorter link so both continue from the same cycle."""
        length_a = sum(1 if op == OP_WRITE else count for op, count, _ in a.ops)
        length_b = sum(1 if op == OP_WRITE else count for op, count, _ in b.ops)
        a.idle(max(0, length_b - length_a))
        b.idle(max(0, length_a - length_b))

    counts = {"accepted": 0, "failed": 0, "unpaired": 0, "stalled": 0, "disabled": 0}

    for user, sequence in ((3, 5), (7, 0), (12, 15), (63, 9), (0, 1)):
        user_config(user, sequence)

    if case == "pairing":
        control["ready_toggle"] = 1
        symbol(3, 100, "end", skew=0)
        align(); gap(600)
        symbol(7, 101, "end", skew=180)
        align(); gap(600)
        symbol(12, 65535, "end", skew=-300)
        align(); gap(600)
        symbol(63, 0, "end", skew=7)
        counts["accepted"] = 4
    elif case == "missing":
        symbol(3, 200, None, b_kw=False)
        align(); gap(2000)
        symbol(7, 201, None, a_kw=False)
        align(); gap(2000)
        symbol(12, 202, "end", skew=40)
        counts.update(accepted=1, unpaired=2)
    elif case == "mismatch":
        # a short stale half sits in front of the next symbol on one link
        stale = {"tones": 20, "gap": 0}
        send_frame(a, rng, 3, 300, *random_samples(rng), 0, **stale)
        b.idle(50)
        symbol(3, 301, "end", skew=0)
        align(); gap(2000)
        # 0xFFFF is older than 0
        send_frame(b, rng, 7, 65535, *random_samples(rng), 1, **stale)
        a.idle(50)
        symbol(7, 0, "end", skew=0)
        counts.update(accepted=2, unpaired=2)
    elif case == "stall":
        symbol(3, 400, "abort", a_kw={"stall_at": 300, "stall": 900}, skew=0)
        align(); gap(600)
        symbol(7, 401, "end")
        counts.update(accepted=1, stalled=1)
    elif case == "disabled":
        config[5] = (2 << 4)
        symbol(5, 500, None)
        align(); gap(600)
        symbol(3, 501, "end")
        align(); gap(600)
        symbol(7, 502, "end", skew=3)
        counts.update(accepted=2, disabled=1)
    elif case == "enable":
        control["stream_enable"] = 0
        symbol(3, 510, None)
        align(); gap(600)
        counts.update(disabled=1)
    elif case == "abort":
        symbol(3, 600, "abort", a_kw={"tones": 20, "ending": KIND_ABORT})
        align(); gap(600)
        symbol(7, 601, "abort", b_kw={"tones": 33, "ending": KIND_ABORT}, skew=25)
        align(); gap(600)
        symbol(12, 602, "end")
        counts.update(accepted=1, failed=2)
    elif case == "relock":
        # B loses lock 3 us into the frame: ABORT, then nothing until the next frame
        symbol(3, 700, "abort", b_kw={"tones": 12, "ending": KIND_ABORT}, skew=10)
        align(); gap(600)
        symbol(7, 701, "end", skew=10)
        counts.update(accepted=1, failed=1)
    elif case == "clockloss":
        # B's receive domain resets mid-frame and restarts with the next frame
        symbol(3, 800, "abort", b_kw={"tones": 25, "ending": None}, skew=0)
        b.reset(40)
        align(); gap(600)
        symbol(7, 801, "end")
        counts.update(accepted=1, failed=1)
    elif case == "dpreset":
        # clk_dp resets mid-symbol, both FIFOs clear, and the next symbol is whole
        control["reset_cycle"] = 1200
        symbol(3, 1000, "reset")
        align(); gap(600)
        symbol(7, 1001, "end", skew=5)
        counts.update(accepted=1)
    elif case == "holdstart":
        # B's receive domain resets while its START waits alone at the merge
        b.write(KIND_START, ((0x1000 | 3) << 16) | 1100)
        b.idle(60)
        b.reset(40)
        align(); gap(300)
        symbol(7, 1101, "end", skew=5)
        counts.update(accepted=1)
    elif case == "heldstart":
        # starts held one cycle short of the limit, at it and past it
        for user, number, hold, outcome in ((3, 1200, 255, "end"), (7, 1201, 256, None),
                                            (12, 1202, 0, "end"), (63, 1203, 400, None),
                                            (0, 1204, 0, "end")):
            if hold:
                expect["holds"].append([len(control["holds"]), min(hold, HOLD_LIMIT),
                                        int(hold >= HOLD_LIMIT)])
            control["holds"].append(hold)
            symbol(user, number, outcome, skew=40)
            align(); gap(600)
        counts.update(accepted=3, failed=2)
    elif case == "cutshort":
        # END on A while B still has samples
        symbol(3, 900, "abort", a_kw={"tones": 30}, skew=0)
        align(); gap(600)
        symbol(7, 901, "end")
        counts.update(accepted=1, failed=1)
    else:
        raise SystemExit("unknown case " + case)

    align(); gap(3000)
    expect["counts"] = counts
    return a, b, config, control, expect, frames


def gen(case, folder):
    rng = np.random.default_rng(sum(map(ord, case)))
    a, b, config, control, expect, frames = build(case, rng)
    s_re, s_im = random_table(rng)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "link_a.hex"), "w") as out:
        out.write("\n".join(a.words()) + "\n")
    with open(os.path.join(folder, "link_b.hex"), "w") as out:
        out.write("\n".join(b.words()) + "\n")
    with open(os.path.join(folder, "config.hex"), "w") as out:
        out.write("\n".join("%04x" % value for value in config) + "\n")
    with open(os.path.join(folder, "table.hex"), "w") as out:
        for sequence in range(16):
            for tone in range(TONES):
                out.write("%08x\n" % pack(s_re[sequence, tone], s_im[sequence, tone]))
    with open(os.path.join(folder, "holds.hex"), "w") as out:
        holds = control["holds"] + [0] * (16 - len(control["holds"]))
        out.write("\n".join("%04x" % value for value in holds) + "\n")
    with open(os.path.join(folder, "control.txt"), "w") as out:
        out.write("%d %d %d\n" % (control["stream_enable"], control["ready_toggle"],
                                   control["reset_cycle"]))
    with open(os.path.join(folder, "expect.json"), "w") as out:
        json.dump({"expect": expect, "frames": frames,
                   "table": [s_re.tolist(), s_im.tolist()]}, out)


# CHECK
def signed(value, bits):
    value = int(value, 16)
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_log(path):
    symbols = []
    counts = {}
    readback = []
    holds = []
    errors = []
    current = None
    for number, line in enumerate(open(path), 1):
        try:
            current = parse_line(line, current, symbols, counts, readback, holds, errors,
                                 number)
        except (ValueError, IndexError):
            errors.append("line %d: unparsed %r" % (number, line.strip()))
    if current is not None:
        errors.append("symbol %d left open" % current["symbol"])
    return symbols, counts, readback, holds, errors


def parse_line(line, current, symbols, counts, readback, holds, errors, number):
    """Adds one log line to the lists and returns the symbol still open."""
    field = line.split()
    if field:
        tag = field[0]
        if tag == "S":
            if current is not None:
                errors.append("line %d: start inside an open symbol" % number)
            current = {"user": int(field[1]), "symbol": int(field[2]), "ls": [], "avg": [],
                       "outcome": None}
        elif tag in ("L", "G"):
            if current is None:
                errors.append("line %d: data outside a symbol" % number)
                return current
            if tag == "L":
                current["ls"].append((int(field[1]), int(field[2]))
                                     + tuple(signed(v, 16) for v in field[3:7]))
            else:
                current["avg"].append((int(field[1]), int(field[2]))
                                      + tuple(signed(v, 17) for v in field[3:7])
                                      + (int(field[7]),))
        elif tag in ("E", "A"):
            if current is None:
                errors.append("line %d: end without a start" % number)
                return current
            current["outcome"] = "end" if tag == "E" else "abort"
            symbols.append(current)
            current = None
        elif tag == "Z":
            if current is not None:
                current["outcome"] = "reset"
                symbols.append(current)
                current = None
        elif tag == "C":
            counts[field[1]] = int(field[2])
        elif tag == "R":
            readback.append((int(field[1]), int(field[2], 16)))
        elif tag == "H":
            holds.append([int(v) for v in field[1:4]])
        elif tag == "X":
            errors.append("testbench: " + " ".join(field[1:]))
        else:
            errors.append("line %d: unparsed %r" % (number, line.strip()))
    return current


def expected_values(frames, table, entry):
    x_re, x_im = (np.array(v) for v in frames["%d:%d" % (entry["user"], entry["symbol"])])
    s_re = np.array(table[0])[entry["sequence"]][:, None]
    s_im = np.array(table[1])[entry["sequence"]][:, None]
    h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re, s_im)
    g_re, g_im = fixed.average_groups(h_re, h_im)
    return h_re, h_im, g_re, g_im


def check(case, folder):
    data = json.load(open(os.path.join(folder, "expect.json")))
    expect, frames, table = data["expect"], data["frames"], data["table"]
    log = os.path.join(folder, "log.txt")
    if not os.path.exists(log):
        print("FAIL %s: no log" % case)
        return 1
    symbols, counts, readback, holds, errors = parse_log(log)

    if len(symbols) != len(expect["symbols"]):
        errors.append("%d symbols seen, %d expected" % (len(symbols), len(expect["symbols"])))
    for seen, want in zip(symbols, expect["symbols"]):
        name = "symbol %d" % want["symbol"]
        if (seen["user"], seen["symbol"], seen["outcome"]) != (want["user"], want["symbol"],
                                                              want["outcome"]):
            errors.append("%s: saw user %d symbol %d %s" % (name, seen["user"], seen["symbol"],
                                                            seen["outcome"]))
            continue
        h_re, h_im, g_re, g_im = expected_values(frames, table, want)
        ls_expected = [(tone, antenna, h_re[tone, antenna], h_im[tone, antenna],
                        h_re[tone, antenna + 16], h_im[tone, antenna + 16])
                       for tone in range(TONES) for antenna in range(16)]
        avg_expected = [(group, antenna, g_re[group, antenna], g_im[group, antenna],
                         g_re[group, antenna + 16], g_im[group, antenna + 16],
                         int(group == TONES // 4 - 1 and antenna == 15))
                        for group in range(TONES // 4) for antenna in range(16)]
        if want["outcome"] == "end":
            if len(seen["ls"]) != len(ls_expected) or len(seen["avg"]) != len(avg_expected):
                errors.append("%s: %d LS and %d averaged words" % (name, len(seen["ls"]),
                                                                 len(seen["avg"])))
        for got, ref in zip(seen["ls"], ls_expected):
            if tuple(got) != tuple(int(v) for v in ref):
                errors.append("%s: LS %s, model %s" % (name, got, tuple(int(v) for v in ref)))
                break
        for got, ref in zip(seen["avg"], avg_expected):
            if tuple(got) != tuple(int(v) for v in ref):
                errors.append("%s: average %s, model %s" % (name, got,
                                                            tuple(int(v) for v in ref)))
                break

    for name, value in expect["counts"].items():
        if counts.get(name) != value:
            errors.append("count %s is %s, expected %d" % (name, counts.get(name), value))

    # index, cycles held and dropped, per held start
    if holds != expect["holds"]:
        errors.append("held starts %s, expected %s" % (holds, expect["holds"]))

    flat = [pack(table[0][s][t], table[1][s][t]) for s in range(16) for t in range(TONES)]
    if not readback:
        errors.append("no table read-back")
    for address, value in readback:
        if flat[address] != value:
            errors.append("table word %d reads %08x, wrote %08x" % (address, value, flat[address]))

    for line in errors[:10]:
        print("  " + line)
    print("%s %s: %d symbols, %d errors" % ("FAIL" if errors else "PASS", case, len(symbols),
                                             len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("gen", "check"):
        raise SystemExit("usage: merge_cases.py gen|check CASE DIR")
    if sys.argv[1] == "gen":
        gen(sys.argv[2], sys.argv[3])
    else:
        sys.exit(check(sys.argv[2], sys.argv[3]))
