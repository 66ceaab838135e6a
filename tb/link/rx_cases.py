#!/usr/bin/env python3
import argparse
import os
import random
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE_DIR = os.path.join(ROOT, "tests", "cases", "link")

TRAINING = [0xFFFF, 0x9999, 0x4444, 0xCCCC]
SOF, EOF, ABT = 0x5A0F, 0xA5F0, 0x3C3C
KIND_SAMPLE, KIND_START, KIND_END, KIND_ABORT = 0, 1, 2, 3
CTRL_STALL, CTRL_RST_RX, CTRL_RST_DP, CTRL_LAST = 1, 2, 4, 8

RELOCK_FRAME = 1560          # 13 us at 120 MHz
RELOCK_IDLE = 16
RELOCK_ANYWHERE = 12000      # 100 us

assert zlib.crc32(b"123456789") == 0xCBF43926


def link_crc(words):
    return zlib.crc32(b"".join(w.to_bytes(2, "big") for w in words))


# WORD STREAM
class Stream:
    def __init__(self, blocks, min_spacing, seed):
        self.blocks = blocks
        self.min_spacing = min_spacing
        self.rng = random.Random(seed)
        self.words = []
        self.frames = []
        self.faults = []
        self.control = []        # (first cycle, last cycle, bits)
        self.last_sof = None

    def idle(self, groups):
        self.words += TRAINING * groups

    def idle_until(self, spacing):
        """Idle until the next SOF lands at least spacing words after the last one."""
        target = self.last_sof + spacing
        while len(self.words) < target:
            self.words += TRAINING

    def samples(self, count):
        values = []
        for _ in range(count):
            i = self.rng.getrandbits(16)
            q = self.rng.getrandbits(16)
            values.append((0x7FFF if i == 0x8000 else i, 0x7FFF if q == 0x8000 else q))
        return values

    def frame(self, expect, user=None, symbol=None, kind=1, samples=None, abort_block=None,
              crc_error=False, **extra):
        per_block = 64 if kind == 2 else 256
        blocks = 1 if kind == 2 else self.blocks
        user = self.rng.getrandbits(6) if user is None else user
        symbol = self.rng.getrandbits(16) if symbol is None else symbol
        header = [(kind << 12) | user, symbol, 0, 0]
        samples = self.samples(per_block * blocks) if samples is None else samples
        start = len(self.words)
        words = [SOF] + header
        covered = list(header)
        sent = len(samples)
        for block in range(blocks + 1):
            if block == abort_block:
                words += [ABT] * 4
                sent = block * per_block
                break
            if block == blocks:
                crc = link_crc(covered) ^ (1 if crc_error else 0)
                words += [crc >> 16, crc & 0xFFFF, EOF]
                break
            body = TRAINING[:]
            for i, q in samples[block * per_block:(block + 1) * per_block]:
                body += [i, q]
            words += body
            covered += body
        self.words += words
        record = dict(expect=expect, start=start, header=header, samples=samples[:sent],
                      length=len(words), kind=kind)
        record.update(extra)
        self.frames.append(record)
        if kind != 2:
            self.last_sof = start
        return record

    def block_word(self, frame, block, offset):
        """Stream index of word offset (0 = T0) in a block of a symbol frame."""
        return frame["start"] + 5 + 516 * block + offset

    def fault(self, kind, pair, word, bit=0, length=0):
        self.faults.append((kind, pair, word, bit, length))

    def hold(self, first, last, bits):
        self.control.append((first, last, bits))


# BIT LEVEL
def pair_bits(words, pair):
    bits = []
    for word in words:
        nibble = (word >> (4 * pair)) & 0xF
        bits += [(nibble >> 3) & 1, (nibble >> 2) & 1, (nibble >> 1) & 1, nibble & 1]
    return bits


def apply_faults(stream, bits):
    """Faults are applied from the end so that earlier word positions stay put."""
    rng = random.Random(len(stream.words))
    for kind, pair, word, bit, length in sorted(stream.faults, key=lambda f: -f[2]):
        position = 4 * word + bit
        if kind == "flip":
            bits[pair][position] ^= 1
        elif kind == "insert":
            bits[pair].insert(position, bits[pair][position])
        elif kind == "delete":
            del bits[pair][position]
        elif kind == "noise":
            for lane in range(4):
                for index in range(position, position + 4 * length):
                    bits[lane][index] = rng.getrandbits(1)


def nibble_stream(stream, delays):
    bits = [pair_bits(stream.words, pair) for pair in range(4)]
    apply_faults(stream, bits)
    cycles = len(stream.words)
    lines = []
    shifted = []
    for pair in range(4):
        lane = [1] * delays[pair] + bits[pair]
        lane += [1] * max(0, 4 * cycles - len(lane))
        shifted.append(lane[:4 * cycles])
    for cycle in range(cycles):
        value = 0
        for pair in range(4):
            nibble = shifted[pair][4 * cycle:4 * cycle + 4]
            value |= ((nibble[0] << 3) | (nibble[1] << 2) | (nibble[2] << 1) | nibble[3]) << (4 * pair)
        control = 0
        for first, last, mask in stream.control:
            if first <= cycle <= last:
                control |= mask
        if cycle == cycles - 1:
            control |= CTRL_LAST
        lines.append("%05x" % ((control << 16) | value))
    return lines


def expected_align(delays):
    """Offsets the receiver must pick: pair 0 at 6 to 9, the others relative to it."""
    first = 6 + ((-delays[0] - 6) % 4)
    offsets = [first - (delay - delays[0]) for delay in delays]
    assert all(0 <= offset <= 15 for offset in offsets), offsets
    return offsets


def status_word(offsets, locked=1):
    value = locked | ((offsets[0] & 3) << 4) | ((offsets[1] & 3) << 6)
    for pair in range(4):
        value |= (offsets[pair] >> 2) << (8 + 2 * pair)
    return value


# CASES
# Each returns the stream, the per-pair bit delays before and after the
# faults, and the expected counters of receiver A. Receiver B runs with
# MIN_SPACING + 1 and is checked only where the case says so.
def case_align(variant):
    delays = {0: [0, 0, 0, 0], 1: [5, 1, 9, 11], 2: [8, 2, 14, 4], 3: [3, 9, 0, 7]}[variant]
    stream = Stream(blocks=2, min_spacing=1200, seed=10 + variant)
    stream.idle(8)
    special = stream.samples(512)
    special[3] = (0xFFFF, 0x9999)
    special[4] = (0x4444, 0xCCCC)
    special[100] = (SOF, EOF)
    special[101] = (ABT, ABT)
    special[255] = (ABT, ABT)
    special[256] = (EOF, SOF)
    stream.frame("pass", samples=special)
    stream.frame("pass", kind=2)
    stream.frame("pass", kind=2)
    stream.idle_until(1200)
    stream.frame("pass")
    stream.idle_until(1200)
    stream.frame("pass")
    stream.idle(16)
    counters = dict(passed=5, aborted=0, crc=0, spacing=0, losses=0)
    return stream, delays, delays, counters


def case_errors():
    delays = [2, 5, 0, 7]
    stream = Stream(blocks=2, min_spacing=1200, seed=20)
    stream.idle(8)
    stream.frame("pass")
    stream.idle_until(1200)

    frame = stream.frame("abort", dont_care=[10])
    stream.fault("flip", 2, stream.block_word(frame, 0, 4 + 2 * 10), 1)
    stream.idle_until(1200)

    frame = stream.frame("abort")
    stream.fault("flip", 1, stream.block_word(frame, 1, 1), 2)
    stream.idle_until(1200)

    frame = stream.frame("abort")
    stream.fault("flip", 3, frame["start"] + frame["length"] - 1, 0)
    stream.idle_until(1200)

    stream.frame("abort", abort_block=1)
    stream.idle_until(1200)
    stream.frame("abort", abort_block=2)
    stream.idle(6)

    # one bad idle group is tolerated, two in a row lose lock
    stream.fault("flip", 0, len(stream.words) + 2, 3)
    stream.idle(6)
    stream.fault("flip", 2, len(stream.words) + 1, 0)
    stream.fault("flip", 2, len(stream.words) + 5, 0)
    stream.idle_until(1200)
    stream.frame("pass")
    stream.idle_until(1200)
    stream.frame("abort", crc_error=True)
    stream.idle(16)
    counters = dict(passed=2, aborted=6, crc=3, spacing=0, losses=1, relock_max=RELOCK_IDLE)
    return stream, delays, delays, counters


def case_spacing():
    # A accepts a SOF exactly MIN_SPACING after the last one, B (one more)
    # must drop it. Basis frames are exempt.
    delays = [1, 4, 2, 6]
    stream = Stream(blocks=2, min_spacing=1200, seed=30)
    stream.idle(8)
    stream.frame("pass")
    stream.frame("pass", kind=2)
    stream.idle_until(1200)
    stream.frame("pass", spacing_b="drop")
    stream.idle_until(1200)
    stream.frame("pass")
    stream.idle(16)
    counters = dict(passed=4, aborted=0, crc=0, spacing=0, losses=0,
                    b=dict(passed=3, aborted=0, crc=0, spacing=1, losses=0))
    return stream, delays, delays, counters


def case_lock(place):
    delays = [6, 3, 9, 4]
    stream = Stream(blocks=6, min_spacing=3400, seed=40 + len(place))
    stream.idle(8)
    stream.frame("pass")
    stream.idle_until(3400)
    after = list(delays)
    relock = RELOCK_FRAME
    counters = dict(passed=2, aborted=1, crc=0, spacing=0, losses=1)
    if place == "idle":
        stream.fault("insert", 1, len(stream.words) + 26, 2)
        stream.idle(20)
        after[1] += 1
        stream.idle_until(3400)
        stream.frame("pass")
        relock = RELOCK_IDLE
        counters.update(passed=3, aborted=0)
    elif place == "head":
        frame = stream.frame("abort", unknown_header=True, prefix=0)
        stream.fault("insert", 2, frame["start"] + 2, 1)
        after[2] += 1
    elif place == "payload":
        frame = stream.frame("abort", prefix=2 * 256 + 40)
        stream.fault("delete", 0, stream.block_word(frame, 2, 4 + 2 * 40), 0)
        after[0] -= 1
    elif place == "trailer":
        frame = stream.frame("abort")
        stream.fault("insert", 3, frame["start"] + frame["length"] - 3, 1)
        after[3] += 1
    elif place == "sof":
        frame = stream.frame("miss")
        stream.fault("flip", 0, frame["start"], 2)
        counters.update(aborted=0)
    elif place == "burst":
        frame = stream.frame("abort", prefix=256)
        stream.fault("noise", 0, stream.block_word(frame, 1, 300), 0, 1500)
        relock = RELOCK_ANYWHERE
    stream.idle_until(3400)
    stream.frame("pass")
    stream.idle(16)
    counters["relock_max"] = relock
    return stream, delays, after, counters


def case_overflow():
    # The reader stalls through a frame of 1,280 samples and the start of the
    # next. The first fills the FIFO up to its reserve word, the second finds
    # no room for its START. The FIFO holds 1,024 words and its output
    # register one more, so 1,022 samples fit.
    delays = [3, 3, 3, 3]
    stream = Stream(blocks=5, min_spacing=2700, seed=50)
    stream.idle(8)
    first = stream.frame("overflow", fit=1022)
    stream.idle_until(2700)
    second = stream.frame("miss")
    stream.idle_until(2700)
    stream.frame("pass")
    stream.idle(16)
    stream.hold(first["start"] - 40, second["start"] + 200, CTRL_STALL)
    counters = dict(passed=1, aborted=2, crc=0, spacing=0, losses=0)
    return stream, delays, delays, counters


def case_resets():
    # clk_dp reset in the middle of the second frame and clk_rx reset in the
    # middle of the fourth. Counters restart with clk_rx.
    delays = [4, 7, 1, 5]
    stream = Stream(blocks=2, min_spacing=1200, seed=60)
    stream.idle(8)
    stream.frame("pass")
    stream.idle_until(1200)
    second = stream.frame("cut")
    stream.hold(second["start"] + 300, second["start"] + 340, CTRL_RST_DP)
    stream.idle_until(1200)
    stream.frame("pass")
    stream.idle_until(1200)
    fourth = stream.frame("cut")
    stream.hold(fourth["start"] + 500, fourth["start"] + 520, CTRL_RST_RX)
    stream.idle_until(1200)
    stream.frame("pass")
    stream.idle(16)
    counters = dict(passed=1, aborted=0, crc=0, spacing=0, losses=0, reset_read=True)
    return stream, delays, delays, counters


CASES = {
    "align0": lambda: case_align(0),
    "align1": lambda: case_align(1),
    "align2": lambda: case_align(2),
    "align3": lambda: case_align(3),
    "errors": case_errors,
    "spacing": case_spacing,
    "lock_idle": lambda: case_lock("idle"),
    "lock_head": lambda: case_lock("head"),
    "lock_payload": lambda: case_lock("payload"),
    "lock_trailer": lambda: case_lock("trailer"),
    "lock_sof": lambda: case_lock("sof"),
    "lock_burst": lambda: case_lock("burst"),
    "overflow": case_overflow,
    "resets": case_resets,
}


def hex_lines(name):
    stream, delays, _, _ = CASES[name]()
    return ["// Generated by tb/link/rx_cases.py for case %s; do not edit." % name] + \
        nibble_stream(stream, delays)


def parameters(name):
    stream = CASES[name]()[0]
    return stream.blocks, stream.min_spacing


# LOG CHECK
class Failure(Exception):
    pass


def parse_log(path):
    tokens = {"A": [], "B": []}
    locks = {"A": [], "B": []}
    registers = {"A": {}, "B": {}, "T": {}}
    extra = {}
    done = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "T":
                tokens[fields[1]].append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
            elif fields[0] == "H":
                tokens[fields[1]].append((int(fields[2]), -1, 0))
            elif fields[0] == "L":
                locks[fields[1]].append((int(fields[2]), int(fields[3])))
            elif fields[0] == "R":
                registers[fields[1]][int(fields[2], 16)] = (int(fields[3]), int(fields[4], 16))
            elif fields[0] == "X":
                extra[fields[1]] = fields[2:]
            elif fields[0] == "W":
                extra.setdefault("words", []).append(int(fields[1], 16))
            elif fields[0] == "DONE":
                done = True
            else:
                raise Failure("unparsed log line: %r" % line)
    if not done:
        raise Failure("log has no DONE line, the simulation did not finish")
    return tokens, locks, registers, extra


def split_frames(tokens, name):
    """Groups entries into frames. A hold marker drops a frame that was cut."""
    frames = []
    current = None
    for cycle, kind, data in tokens:
        if kind == -1:
            current = None
            continue
        if kind == KIND_START and (current is None or current["closed"]):
            current = dict(starts=[data], samples=[], end=None, closed=False, cycle=cycle)
            frames.append(current)
            continue
        if current is None or current["closed"]:
            raise Failure("%s: entry kind %d at cycle %d outside a frame" % (name, kind, cycle))
        if kind == KIND_START:
            if len(current["starts"]) != 1 or current["samples"]:
                raise Failure("%s: third START at cycle %d" % (name, cycle))
            current["starts"].append(data)
        elif kind == KIND_SAMPLE:
            if len(current["starts"]) != 2:
                raise Failure("%s: sample before the second START at cycle %d" % (name, cycle))
            current["samples"].append(((data >> 16) & 0xFFFF, data & 0xFFFF))
        else:
            if data != 0:
                raise Failure("%s: closing entry with data %x" % (name, data))
            current["end"] = kind
            current["closed"] = True
    return [frame for frame in frames if frame["closed"]]


def expect_frames(stream, receiver):
    expected = []
    for frame in stream.frames:
        outcome = frame["expect"]
        if receiver == "B" and frame.get("spacing_b"):
            outcome = frame["spacing_b"]
        if outcome in ("drop", "miss", "cut"):
            continue
        expected.append((outcome, frame))
    return expected


def compare_frame(name, index, outcome, frame, got):
    header = frame["header"]
    label = "%s frame %d (%s)" % (name, index, outcome)
    if not frame.get("unknown_header"):
        starts = [(header[0] << 16) | header[1], (header[2] << 16) | header[3]]
        if got["starts"] != starts:
            raise Failure("%s: START entries %s, expected %s" % (
                label, [hex(s) for s in got["starts"]], [hex(s) for s in starts]))
    samples = frame["samples"]
    if outcome == "pass":
        if got["end"] != KIND_END:
            raise Failure("%s: ended with kind %d, expected END" % (label, got["end"]))
        if got["samples"] != samples:
            raise Failure("%s: %d samples differ from the %d sent" % (label, len(got["samples"]), len(samples)))
        return
    if got["end"] != KIND_ABORT:
        raise Failure("%s: ended with kind %d, expected ABORT" % (label, got["end"]))
    if outcome == "overflow":
        if got["samples"] != samples[:frame["fit"]]:
            raise Failure("%s: %d samples, expected the first %d" % (label, len(got["samples"]), frame["fit"]))
        return
    if "prefix" in frame:
        prefix = frame["prefix"]
        if len(got["samples"]) < prefix or got["samples"][:prefix] != samples[:prefix]:
            raise Failure("%s: the first %d samples differ" % (label, prefix))
        return
    if len(got["samples"]) != len(samples):
        raise Failure("%s: %d samples, expected %d" % (label, len(got["samples"]), len(samples)))
    for position, (sent, seen) in enumerate(zip(samples, got["samples"])):
        if sent != seen and position not in frame.get("dont_care", []):
            raise Failure("%s: sample %d is %s, sent %s" % (label, position, seen, sent))


def check(name, log_path):
    stream, delays, after, counters = CASES[name]()
    tokens, locks, registers, extra = parse_log(log_path)

    receivers = ("A", "B") if "b" in counters else ("A",)
    for receiver in receivers:
        frames = split_frames(tokens[receiver], "%s %s" % (name, receiver))
        expected = expect_frames(stream, receiver)
        if len(frames) != len(expected):
            raise Failure("%s %s: %d frames in the FIFO, expected %d" % (name, receiver, len(frames), len(expected)))
        for index, ((outcome, frame), got) in enumerate(zip(expected, frames)):
            compare_frame("%s %s" % (name, receiver), index, outcome, frame, got)

    values = dict(counters)
    targets = {"A": values}
    if "b" in counters:
        targets["B"] = counters["b"]
    addresses = dict(passed=0x10, aborted=0x11, crc=0x12, spacing=0x13, losses=0x14)
    for receiver, target in targets.items():
        regs = registers[receiver]
        for field, address in addresses.items():
            if address not in regs:
                raise Failure("%s %s: register %x was not read" % (name, receiver, address))
            status, value = regs[address]
            if status != 0 or value != target[field]:
                raise Failure("%s %s: register %x (%s) reads %d status %d, expected %d" % (
                    name, receiver, address, field, value, status, target[field]))
        status, value = regs.get(0x0, (None, None))
        if status != 0 or value != status_word(expected_align(after)):
            raise Failure("%s %s: status %s, expected %x" % (
                name, receiver, None if value is None else hex(value), status_word(expected_align(after))))
        if regs.get(0x7, (None, 0))[0] != 2:
            raise Failure("%s %s: unmapped address 0x00007 did not answer status 2" % (name, receiver))
        if regs.get(0x101, (None, 1)) != (0, 0):
            raise Failure("%s %s: counter did not clear on write" % (name, receiver))
        # pair 0 steps from 21 to 0x55 taps, one MOVE pulse a tap, none down
        early = regs.get(0x100, (None, 0))
        if (early[0] != 0 or early[1] & ~0x7F017F or early[1] >> 16 != 0x55 or not early[1] & 0x100
                or not 21 <= early[1] & 0x7F < 0x55):
            raise Failure("%s %s: tap register right after the write reads %s" % (
                name, receiver, regs.get(0x100)))
        if regs.get(0x102, (None, 0)) != (0, 0x55 << 16 | 0x55):
            raise Failure("%s %s: tap register after the steps reads %s" % (name, receiver, regs.get(0x102)))
        if extra.get("tap" + receiver) != [str(0x55 - 21), "0", "f"]:
            raise Failure("%s %s: MOVE pulses, downward pulses and LOADN are %s" % (
                name, receiver, extra.get("tap" + receiver)))

    if "bitslip" in extra:
        raise Failure("%s: the phy bitslip was pulsed (%s)" % (name, extra["bitslip"]))

    # lock: acquired before the first frame, and every relock in time
    trace = locks["A"]
    if not trace or trace[0][1] != 1 or trace[0][0] > stream.frames[0]["start"]:
        raise Failure("%s: no lock before the first SOF (trace %s)" % (name, trace[:4]))
    losses = [cycle for cycle, level in trace if level == 0]
    relocks = []
    for loss in losses:
        later = [cycle for cycle, level in trace if level == 1 and cycle > loss]
        if not later:
            raise Failure("%s: no relock after the loss at cycle %d" % (name, loss))
        relocks.append(later[0] - loss)
    if "relock_max" in counters:
        if not relocks:
            raise Failure("%s: no lock loss seen" % name)
        if max(relocks) > counters["relock_max"]:
            raise Failure("%s: relock took %d cycles, limit %d" % (name, max(relocks), counters["relock_max"]))
        status, value = registers["A"][0x15]
        if status != 0 or value != relocks[-1]:
            raise Failure("%s: relock register %d, trace shows %d" % (name, value, relocks[-1]))
    if counters.get("reset_read"):
        first = extra.get("reset_read")
        if first is None or first[0] != "0" or int(first[1], 16) & 1:
            raise Failure("%s: access in the first cycle after reset answered %s" % (name, first))
    print("%s: %d frames, relock cycles %s" % (name, len(stream.frames), relocks or "-"))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--check", action="store_true", help="fail if a committed file is stale")
    params = sub.add_parser("params")
    params.add_argument("case")
    chk = sub.add_parser("check")
    chk.add_argument("case")
    chk.add_argument("log")
    sub.add_parser("list")
    args = parser.parse_args()

    if args.command == "list":
        print(" ".join(CASES))
    elif args.command == "params":
        blocks, spacing = parameters(args.case)
        print("%d %d" % (blocks, spacing))
    elif args.command == "gen":
        os.makedirs(CASE_DIR, exist_ok=True)
        stale = []
        for name in CASES:
            path = os.path.join(CASE_DIR, "rx_%s.hex" % name)
            text = "\n".join(hex_lines(name)) + "\n"
            if args.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
            else:
                with open(path, "w") as out:
                    out.write(text)
        if stale:
            print("stale or missing: %s" % " ".join(stale))
            return 1
    else:
        try:
            check(args.case, args.log)
        except (Failure, OSError) as error:
            print("FAIL %s" % error)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
