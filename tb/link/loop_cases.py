#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rx_cases import (ABT, CASE_DIR, EOF, KIND_ABORT, KIND_END, KIND_SAMPLE,  # noqa: E402
                      KIND_START, SOF, TRAINING, Failure, compare_frame, link_crc, parse_log,
                      split_frames)

BLOCKS = 3
PER_BLOCK = 256
TOTAL = BLOCKS * PER_BLOCK
OP_SAMPLE, OP_BASIS, OP_RESET_TX, OP_WAIT, OP_RESET_DP, OP_LAST = 1, 2, 3, 4, 5, 8


def trailer_words(energy, residual):
    """R0 to R7: E_h and E_res as 48-bit figures, each followed by a zero word."""
    words = []
    for figure in (energy, residual):
        words += [(figure >> 32) & 0xFFFF, (figure >> 16) & 0xFFFF, figure & 0xFFFF, 0]
    return words


# WRITER SCRIPT
class Writer:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.ops = []
        self.expected = []       # frames the receiver must deliver, in order
        self.pending_bases = []  # basis frames queued and not yet placed
        self.sent = []           # frames on the wire, in order
        self.pending_sent = []

    def wait(self, cycles):
        self.ops.append((OP_WAIT, cycles))

    def entry(self, op, kind, data):
        self.ops.append((op, (kind << 34) | (data & 0xFFFFFFFF)))

    def values(self, count):
        values = []
        for _ in range(count):
            i, q = self.rng.getrandbits(16), self.rng.getrandbits(16)
            values.append((0x7FFF if i == 0x8000 else i, 0x7FFF if q == 0x8000 else q))
        return values

    def header(self, kind):
        return [(kind << 12) | self.rng.getrandbits(6), self.rng.getrandbits(16),
                self.rng.getrandbits(16), 0]

    def starts(self, op, header):
        self.entry(op, KIND_START, (header[0] << 16) | header[1])
        self.entry(op, KIND_START, (header[2] << 16) | header[3])

    def basis(self, inside=False):
        header = self.header(2)
        samples = self.values(64)
        self.starts(OP_BASIS, header)
        for i, q in samples:
            self.entry(OP_BASIS, KIND_SAMPLE, (i << 16) | q)
        self.entry(OP_BASIS, KIND_END, 0)
        # Queued during a symbol, it follows that frame. Queued in idle, it
        # leaves at once.
        frame = dict(header=header, samples=samples, expect="pass")
        wire = dict(header=header, samples=samples, trailer=None, outcome="pass")
        if inside:
            self.pending_bases.append(frame)
            self.pending_sent.append(wire)
        else:
            self.expected.append(frame)
            self.sent.append(wire)

    def reset(self, op, cycles):
        self.ops.append((op, cycles))

    def figures(self):
        """E_h and E_res of a symbol, anywhere in their 46-bit range."""
        energy = self.rng.getrandbits(self.rng.choice((20, 33, 46)))
        return energy, self.rng.randrange(energy + 1)

    def symbol(self, close=KIND_END, count=TOTAL, pause_at=None, pause=0, bases_at=None,
               bases=0, sent=True, reset_at=None, reset=None, received=None, entries=None,
               wire=None):
        """One symbol. Its four trailer entries follow the last sample when
        the close is END, or when entries says how many are written before
        the close. pause_at counts samples and then trailer entries."""
        header = self.header(1)
        samples = self.values(TOTAL)
        trailer = trailer_words(*self.figures())
        if entries is None:
            entries = 4 if close == KIND_END and count == TOTAL else 0
        stream = [(i << 16) | q for i, q in samples[:count]]
        stream += [(trailer[2 * k] << 16) | trailer[2 * k + 1] for k in range(entries)]
        self.starts(OP_SAMPLE, header)
        for index, data in enumerate(stream):
            if index == pause_at:
                self.wait(pause)
            if index == reset_at:
                self.reset(reset, 20)
                if reset == OP_RESET_DP:
                    # the writer is reset with clk_dp and drops the rest
                    break
            if index == bases_at:
                for _ in range(bases):
                    self.basis(inside=True)
            self.entry(OP_SAMPLE, KIND_SAMPLE, data)
        if reset != OP_RESET_DP:
            self.entry(OP_SAMPLE, close, 0)

        # words on the wire
        cut = pause_at if pause_at is not None else len(stream) if close != KIND_END else None
        if wire is not None:
            self.sent.append(dict(header=header, samples=samples, trailer=None, **wire))
        elif sent and cut is None:
            self.sent.append(dict(header=header, samples=samples, trailer=trailer, outcome="pass"))
        elif sent and cut < TOTAL:
            end = PER_BLOCK * (cut // PER_BLOCK + 1)
            padded = samples[:cut] + [(0, 0)] * (end - cut)
            last = end == TOTAL
            self.sent.append(dict(header=header, samples=padded, trailer=[0] * 8 if last else None,
                                  outcome="abort", abort_at="crc" if last else cut // PER_BLOCK + 1))
        elif sent:
            kept = 2 * (cut - TOTAL)
            self.sent.append(dict(header=header, samples=samples,
                                  trailer=trailer[:kept] + [0] * (8 - kept),
                                  outcome="abort", abort_at="crc"))

        # frames out of link_rx
        # The receiver takes R0 to R2 for C0, C1 and EOF, so it aborts every
        # symbol frame that reaches its trailer, loses lock on the rest of the
        # trailer slot, and misses the basis frames sent right behind it.
        if received is not None:
            self.expected.append(dict(header=header, samples=samples, **received))
            return
        if not sent:
            return
        frame = self.sent[-1]
        self.expected.append(dict(header=header, samples=frame["samples"], expect="abort"))
        if frame["trailer"] is None:
            self.expected += self.pending_bases
        self.pending_bases = []
        self.sent += self.pending_sent
        self.pending_sent = []

    def lines(self, name):
        text = ["// Generated by tb/link/loop_cases.py for case %s; do not edit." % name]
        for op, value in self.ops + [(OP_LAST, 0)]:
            text.append("%010x" % ((op << 36) | value))
        return text


def case_traffic():
    writer = Writer(70)
    writer.wait(200)
    writer.symbol(bases_at=100, bases=2)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, count=300, bases_at=50, bases=1)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, count=50, sent=False)
    writer.wait(500)
    writer.basis()
    writer.wait(1500)
    writer.symbol(count=BLOCKS * PER_BLOCK, pause_at=400, pause=3000)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT)
    writer.wait(1500)
    writer.symbol()
    writer.wait(3000)
    # The receiver passes only the two basis frames that do not follow a
    # trailer, and loses lock after the three symbol frames that reach one.
    # The symbol dropped before its frame started is not counted as aborted.
    counters = dict(tx=dict(sent=2, aborted=3, underruns=1, bases=4),
                    rx=dict(passed=2, aborted=5, crc=0, spacing=0, losses=3))
    return writer, counters


def case_resets():
    # clk_tx is reset while the second frame is on the wire, clk_dp while the
    # fourth is. The transmitter's counters restart with clk_tx, and the
    # fourth frame is cut in the receive FIFO, which clk_dp also clears.
    writer = Writer(80)
    writer.wait(200)
    writer.symbol()
    writer.wait(1500)
    writer.symbol(reset_at=450, reset=OP_RESET_TX, received=dict(expect="abort", prefix=200),
                  wire=dict(outcome="broken", prefix=200))
    writer.wait(1500)
    writer.symbol(bases_at=10, bases=1)
    writer.wait(1500)
    writer.symbol(reset_at=450, reset=OP_RESET_DP, received=dict(expect="cut"),
                  wire=dict(outcome="abort", prefix=200))
    writer.wait(2000)
    writer.symbol()
    writer.wait(3000)
    writer.expected = [frame for frame in writer.expected if frame["expect"] != "cut"]
    counters = dict(tx=dict(sent=2, aborted=1, underruns=1, bases=1),
                    rx=dict(passed=0, aborted=5, crc=0, spacing=0, losses=4), tx_reset_read=True)
    return writer, counters


def case_trailer():
    # Symbol frames ended in and around the trailer slot: ABORT where R0, R2,
    # R4 and END are due, ABORT in the last block, and an underrun at R4.
    writer = Writer(90)
    writer.wait(200)
    writer.symbol(bases_at=700, bases=1)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, entries=0)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, entries=1)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, entries=2)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, entries=4, bases_at=TOTAL + 2, bases=1)
    writer.wait(1500)
    writer.symbol(close=KIND_ABORT, count=TOTAL - 70)
    writer.wait(1500)
    writer.symbol(entries=4, pause_at=TOTAL + 2, pause=3000)
    writer.wait(1500)
    writer.symbol()
    writer.wait(3000)
    counters = dict(tx=dict(sent=2, aborted=6, underruns=1, bases=2),
                    rx=dict(passed=0, aborted=8, crc=0, spacing=0, losses=8))
    return writer, counters


CASES = {"traffic": case_traffic, "resets": case_resets, "trailer": case_trailer}


# WIRE CHECK
def wire_frames(words, name):
    """Frames on the wire from link_tx's words, symbol frames with their trailer."""
    frames = []
    index = 0
    while index < len(words):
        if words[index] != SOF:
            if words[index] not in TRAINING + [0]:
                raise Failure("%s: word %04x at %d outside a frame" % (name, words[index], index))
            index += 1
            continue
        header = words[index + 1:index + 5]
        symbol = header[0] >> 12 == 1
        blocks, per_block = (BLOCKS, PER_BLOCK) if symbol else (1, 64)
        frame = dict(header=header, samples=[], trailer=None, start=index)
        frames.append(frame)
        position = index + 5
        covered = list(header)
        for block in range(blocks):
            group = words[position:position + 4]
            if group == [ABT] * 4:
                frame.update(outcome="abort", abort_at=block)
                break
            body = words[position + 4:position + 4 + 2 * per_block]
            if group != TRAINING or len(body) < 2 * per_block:
                frame.update(outcome="broken")
                break
            frame["samples"] += list(zip(body[0::2], body[1::2]))
            covered += group + body
            position += 4 + 2 * per_block
        else:
            if symbol:
                frame["trailer"] = words[position:position + 8]
                covered += frame["trailer"]
                position += 8
            crc = link_crc(covered)
            ending = words[position:position + 4]
            if ending == [ABT] * 4:
                frame.update(outcome="abort", abort_at="crc")
            elif ending[:3] == [crc >> 16, crc & 0xFFFF, EOF]:
                frame.update(outcome="pass")
            else:
                frame.update(outcome="broken")
        index = position + (4 if frame["outcome"] == "abort" else 3 if frame["outcome"] == "pass" else 0)
        index = max(index, frame["start"] + 1)
    return frames


def compare_wire(name, index, sent, got):
    label = "%s wire frame %d (%s)" % (name, index, sent["outcome"])
    if got["header"] != sent["header"]:
        raise Failure("%s: header %s, expected %s" % (
            label, [hex(w) for w in got["header"]], [hex(w) for w in sent["header"]]))
    if got["outcome"] != sent["outcome"]:
        raise Failure("%s: the frame ends %s" % (label, got["outcome"]))
    if "prefix" in sent:
        good = 0
        while good < len(got["samples"]) and got["samples"][good] == sent["samples"][good]:
            good += 1
        if good < sent["prefix"]:
            raise Failure("%s: %d good samples, expected at least %d" % (label, good, sent["prefix"]))
        if sent["outcome"] == "abort" and any(sample != (0, 0) for sample in got["samples"][good:]):
            raise Failure("%s: the padding after sample %d is not zero" % (label, good))
        return
    if got["samples"] != sent["samples"]:
        raise Failure("%s: %d samples differ from the %d expected" % (
            label, len(got["samples"]), len(sent["samples"])))
    if got["trailer"] != sent["trailer"]:
        raise Failure("%s: trailer %s, expected %s" % (
            label, got["trailer"] and [hex(w) for w in got["trailer"]],
            sent["trailer"] and [hex(w) for w in sent["trailer"]]))
    if sent["outcome"] == "abort" and got["abort_at"] != sent["abort_at"]:
        raise Failure("%s: ABT at %s, expected at %s" % (label, got["abort_at"], sent["abort_at"]))


def check(name, log_path):
    writer, counters = CASES[name]()
    tokens, locks, registers, extra = parse_log(log_path)

    wire = wire_frames(extra.get("words", []), name)
    if len(wire) != len(writer.sent):
        raise Failure("%s: %d frames on the wire, expected %d" % (name, len(wire), len(writer.sent)))
    for index, (sent, got) in enumerate(zip(writer.sent, wire)):
        compare_wire(name, index, sent, got)
    frames = split_frames(tokens["A"], name)
    if len(frames) != len(writer.expected):
        raise Failure("%s: %d frames received, expected %d" % (name, len(frames), len(writer.expected)))
    for index, (frame, got) in enumerate(zip(writer.expected, frames)):
        compare_frame(name, index, frame["expect"], frame, got)

    fields = dict(tx=dict(sent=0x10, aborted=0x11, underruns=0x12, bases=0x13),
                  rx=dict(passed=0x10, aborted=0x11, crc=0x12, spacing=0x13, losses=0x14))
    for side, unit in (("tx", "T"), ("rx", "A")):
        for field, address in fields[side].items():
            status, value = registers[unit].get(address, (None, None))
            if status != 0 or value != counters[side][field]:
                raise Failure("%s: %s register %x (%s) reads %s, expected %d" % (
                    name, side, address, field, value, counters[side][field]))
    if registers["T"].get(0x101) != (0, 0):
        raise Failure("%s: transmitter counter did not clear on write" % name)
    if registers["T"].get(0x14, (None,))[0] != 2:
        raise Failure("%s: transmitter answered an unmapped address" % name)
    if counters.get("tx_reset_read"):
        first = extra.get("tx_reset_read")
        if first is None or first[0] != "0" or int(first[1], 16) != 0:
            raise Failure("%s: access in the first cycle after the clk_tx reset answered %s" % (name, first))
    starts = extra.get("starts")
    if starts is None or starts != ["ok"]:
        raise Failure("%s: a symbol frame started below the threshold (%s)" % (name, starts))
    losses = len([level for _, level in locks["A"] if level == 0])
    if losses != counters["rx"]["losses"]:
        raise Failure("%s: the receiver lost lock %d times" % (name, losses))
    print("%s: %d frames on the wire, %d out of the receiver" % (name, len(wire), len(frames)))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--check", action="store_true", help="fail if a committed file is stale")
    chk = sub.add_parser("check")
    chk.add_argument("case")
    chk.add_argument("log")
    sub.add_parser("list")
    args = parser.parse_args()

    if args.command == "list":
        print(" ".join(CASES))
    elif args.command == "gen":
        os.makedirs(CASE_DIR, exist_ok=True)
        stale = []
        for name in CASES:
            path = os.path.join(CASE_DIR, "loop_%s.hex" % name)
            text = "\n".join(CASES[name]()[0].lines(name)) + "\n"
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
