#!/usr/bin/env python3
"""Stimulus script and expected FIFO streams of the proj_top testbench.

The samples come from fixed.project and fixed.basis_word, the residual
figures from the formulas of the specification, computed here.
gen OUT writes OUT/script.txt and OUT/expected.txt; check OUT compares the
record written by the testbench with OUT/expected.txt.
"""

import argparse
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from wrasse import fixed  # noqa: E402

ANTENNAS = fixed.ANTENNAS
HALF = ANTENNAS // 2
VECTORS = fixed.VECTORS
SAMPLE, START, END, ABORT = 0, 1, 2, 3
STREAMS = ("txa", "txb", "bqa", "bqb", "bcopy", "read")
COEFFICIENT_MAX = (1 << 17) - 1

# A transmit entry takes two link words at 120 MHz, so the 128 entries that
# start a frame take 266.7 clk_dp cycles to send.
LEAD_CYCLES = 128 * 2 * 125 / 120
MARGIN_CYCLES = 80
B_FIFO_BOUND = 234


def entry(kind, data):
    return (kind << 34) | (int(data) & 0xFFFFFFFF)


def pair(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def wide(re, im):
    return ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)


# RESIDUAL ENERGY
def coefficients(h_re, h_im, q_re, q_im):
    """c = sat(round(q^H h, 17)) for every tone and vector, round half up."""
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    q_re = np.asarray(q_re, dtype=np.int64)
    q_im = np.asarray(q_im, dtype=np.int64)
    dot_re = h_re @ q_re + h_im @ q_im
    dot_im = h_im @ q_re - h_re @ q_im
    c_re = np.clip((dot_re + (1 << 16)) >> 17, -COEFFICIENT_MAX, COEFFICIENT_MAX)
    c_im = np.clip((dot_im + (1 << 16)) >> 17, -COEFFICIENT_MAX, COEFFICIENT_MAX)
    return c_re, c_im


def energy(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return int(np.sum(re * re)) + int(np.sum(im * im))


def residual(total, coefficient_energy, factor=4):
    return max(0, total - factor * coefficient_energy)


def trailer(total, rest):
    words = [(total >> 32) & 0xFFFF, (total >> 16) & 0xFFFF, total & 0xFFFF, 0,
             (rest >> 32) & 0xFFFF, (rest >> 16) & 0xFFFF, rest & 0xFFFF, 0]
    return [entry(SAMPLE, pair(words[2 * i], words[2 * i + 1])) for i in range(4)]


class Script:
    def __init__(self, rng, tones, factor=4):
        self.rng = rng
        self.tones = tones
        self.factor = factor
        self.lines = []
        self.expected = {name: [] for name in STREAMS}
        self.symbols = []
        self.bound = []
        self.committed = {}
        self.initial = tuple(np.asarray(x, dtype=np.int64) for x in fixed.INITIAL_BASIS)

    # BASES
    def orthonormal(self):
        g = (self.rng.standard_normal((ANTENNAS, VECTORS))
             + 1j * self.rng.standard_normal((ANTENNAS, VECTORS)))
        q, _ = np.linalg.qr(g)
        q = q * fixed.BASIS_ONE
        return np.rint(q.real).astype(np.int64), np.rint(q.imag).astype(np.int64)

    def extreme(self):
        """Components at the ends of the 18-bit range, to reach every saturation."""
        values = np.array([131071, -131072, 65535, -65536, 65534, -65535, 1, -1, 0])
        q_re = self.rng.choice(values, size=(ANTENNAS, VECTORS))
        q_im = self.rng.choice(values, size=(ANTENNAS, VECTORS))
        return q_re.astype(np.int64), q_im.astype(np.int64)

    # COMMIT
    def commit(self, user, basis, queue, wait=True):
        """Loads the update output buffer and starts a commit."""
        h1 = int(self.rng.integers(0, 1 << 16))
        h2 = int(self.rng.integers(0, 1 << 16))
        self.lines.append("commit %d %d %d %d" % (user, int(queue), h1, h2))
        for k in range(VECTORS):
            for a in range(ANTENNAS):
                self.lines.append("%09x" % wide(basis[0][a, k], basis[1][a, k]))
        if wait:
            self.lines.append("wait_commit")
        if queue:
            for name, antennas in (("bqa", range(HALF)), ("bqb", range(HALF, ANTENNAS))):
                stream = self.expected[name]
                stream.append(entry(START, pair((2 << 12) | user, h1)))
                stream.append(entry(START, pair(h2, 0)))
                for k in range(VECTORS):
                    for a in antennas:
                        stream.append(entry(SAMPLE, pair(fixed.basis_word(basis[0][a, k]),
                                                         fixed.basis_word(basis[1][a, k]))))
                stream.append(entry(END, 0))
        return basis

    def commit_cut(self, user, basis, delay, read_user, read_index):
        """A commit with a basis frame cut by a reset of clk_dp after delay
        cycles. The user's store is left undefined, so it is not used again
        until its next commit."""
        self.commit(user, basis, queue=True, wait=False)
        for name in ("bqa", "bqb"):
            stream = self.expected[name]
            last = max(i for i, item in enumerate(stream) if item == entry(END, 0))
            stream[last] = "cut"
        self.lines.append("delay %d" % delay)
        self.lines.append("reset %d" % (128 * read_user + read_index))
        self.expect_read(read_user, read_index)
        self.committed.pop(user, None)

    def applied(self, user, basis):
        self.committed[user] = basis

    # SYMBOL
    def symbol(self, user, initial=False, bypass=False, scale=8000, cut=None, middle=None,
               burst=None, reset=None, name="", samples=None, late=False, catchup=False,
               tail=None):
        """One symbol; cut aborts before that tone, late aborts about 10 cycles
        after the last pair, reset = (tone, user, index) resets clk_dp before
        that tone and reads that basis word in the first cycle after, middle
        is a callable run after tone 5, samples = (h_re, h_im) replaces the
        random estimate, catchup sends the first 15 tones back to back and
        tail sends that many last pairs one a cycle after the others at one
        every two cycles."""
        symbol = int(self.rng.integers(0, 1 << 16))
        h2 = int(self.rng.integers(0, 1 << 16))
        basis = self.initial if initial else self.committed[user]
        self.lines.append("start %d %d %d %d %d %d" % (user, symbol, int(initial), int(bypass), h2,
                                                      self.rng.integers(1, 4)))
        if samples is None:
            h = scale * (self.rng.standard_normal((self.tones, ANTENNAS))
                         + 1j * self.rng.standard_normal((self.tones, ANTENNAS)))
            h_re = np.clip(np.rint(h.real), -32767, 32767).astype(np.int64)
            h_im = np.clip(np.rint(h.imag), -32767, 32767).astype(np.int64)
            if scale >= 32767:
                h_re = np.where(h_re >= 0, 32767, -32767)
                h_im = np.where(h_im >= 0, 32767, -32767)
        else:
            h_re, h_im = (np.asarray(x, dtype=np.int64) for x in samples)
        if bypass:
            p_re, p_im = h_re, h_im
        else:
            p_re, p_im = fixed.project(h_re, h_im, basis[0], basis[1])

        tones = self.tones if cut is None else cut
        if reset is not None:
            tones = reset[0]
        if catchup:
            self.lines.append("pace 15")
        split = None if tail is None else tones - 1 - (tail - 1) // HALF
        for t in range(tones):
            mode = int(self.rng.integers(0, 2)) if burst is None else burst
            if catchup and t < 15:
                mode = 1
            if split is not None and t == split:
                self.lines.append("split %d %d" % (t, tail - HALF * (tones - 1 - t)))
            else:
                if split is not None:
                    mode = int(t > split)
                self.lines.append("tone %d %d" % (t, mode))
            for a in range(HALF):
                self.lines.append("%04x %04x %04x %04x" % (
                    h_re[t, a] & 0xFFFF, h_im[t, a] & 0xFFFF,
                    h_re[t, HALF + a] & 0xFFFF, h_im[t, HALF + a] & 0xFFFF))
            if t == 5 and middle is not None:
                middle()
            if catchup and t == 14:
                self.lines.append("pace 14")
            if split is not None and t == split:
                self.lines.append("pace %d" % (tones - 1))
        if reset is not None:
            self.lines.append("reset %d" % (128 * reset[1] + reset[2]))
            self.expect_read(reset[1], reset[2])
            close = "reset"
        elif cut is not None or late:
            if late:
                self.lines.append("delay 10")
            self.lines.append("abort")
            close = "abort"
        else:
            self.lines.append("end")
            close = "end"

        # residual figures of the tones sent
        total = energy(h_re[:tones], h_im[:tones])
        if bypass:
            coefficient_energy = 0
        else:
            c_re, c_im = coefficients(h_re[:tones], h_im[:tones], basis[0], basis[1])
            coefficient_energy = energy(c_re, c_im)
        difference = total - self.factor * coefficient_energy
        rest = residual(total, coefficient_energy, self.factor)
        self.symbols.append((close, user, tones, total, rest, difference, name or "symbol"))

        h0 = (1 << 12) | (int(bypass) << 8) | user
        for link, antennas in (("txa", range(HALF)), ("txb", range(HALF, ANTENNAS))):
            stream = self.expected[link]
            stream.append(entry(START, pair(h0, symbol)))
            stream.append(entry(START, pair(h2, 0)))
            if close == "abort":
                stream.append("prefix")
            for t in range(tones):
                for a in antennas:
                    stream.append(entry(SAMPLE, pair(p_re[t, a], p_im[t, a])))
            if close == "end":
                stream.extend(trailer(total, rest))
            stream.append({"reset": "cut", "abort": entry(ABORT, 0), "end": entry(END, 0)}[close])
        return h_re, h_im

    # READ PORTS
    def bcopy(self, user, initial=False):
        self.lines.append("bcopy %d %d" % (user, int(initial)))
        basis = self.initial if initial else self.committed[user]
        for k in range(VECTORS):
            for a in range(ANTENNAS):
                self.expected["bcopy"].append((528 + 32 * k + a, wide(basis[0][a, k], basis[1][a, k])))

    def read(self, user, index):
        self.lines.append("read %d" % (128 * user + index))
        self.expect_read(user, index)

    def expect_read(self, user, index):
        basis = self.committed[user]
        k, a = divmod(index, ANTENNAS)
        self.expected["read"].append((128 * user + index,
                                      pair(fixed.basis_word(basis[0][a, k]),
                                           fixed.basis_word(basis[1][a, k]))))


def inside(s, user, scale, negative):
    """A channel in the span of the user's basis, drawn until the difference
    E_h - 4 E_c has the sign asked for, so that the clamp is reached."""
    basis = s.committed[user]
    u = (basis[0] + 1j * basis[1]) / fixed.BASIS_ONE
    for _ in range(200):
        a = scale * (s.rng.standard_normal((s.tones, VECTORS))
                     + 1j * s.rng.standard_normal((s.tones, VECTORS)))
        h = a @ u.T
        h_re = np.clip(np.rint(h.real), -32767, 32767).astype(np.int64)
        h_im = np.clip(np.rint(h.imag), -32767, 32767).astype(np.int64)
        c_re, c_im = coefficients(h_re, h_im, basis[0], basis[1])
        difference = energy(h_re, h_im) - 4 * energy(c_re, c_im)
        if (difference < 0) == negative:
            return h_re, h_im
    raise SystemExit("FAIL unit_proj: no channel inside the subspace with the sign asked for")


def build_short(seed, tones, factor=4):
    rng = np.random.default_rng(seed)
    s = Script(rng, tones, factor)

    # initial basis, warm-up bypass and committed bases
    s.symbol(5, initial=True, name="first after reset")
    s.symbol(5, initial=True, bypass=True, scale=12000, name="warm-up")
    s.applied(5, s.commit(5, s.orthonormal(), queue=True))
    s.applied(12, s.commit(12, s.orthonormal(), queue=False))
    s.symbol(5, name="random channel")
    s.symbol(12, scale=3000, name="random channel")
    s.symbol(12, bypass=True, name="warm-up")
    s.read(5, 0)
    s.read(5, 127)
    s.read(12, 77)
    s.bcopy(5)
    s.bcopy(33, initial=True)

    # a commit during a symbol of the same user is used from its next symbol
    pending = {}

    def late_commit():
        pending["basis"] = s.commit(5, s.orthonormal(), queue=True, wait=False)

    s.symbol(5, middle=late_commit, name="commit in symbol")
    s.lines.append("wait_commit")
    s.applied(5, pending["basis"])
    s.symbol(5, name="after commit")
    s.read(5, 33)

    # a commit for another user during a symbol is used by that user's next symbol
    def other_commit():
        pending["basis"] = s.commit(40, s.orthonormal(), queue=True, wait=False)

    s.symbol(12, middle=other_commit, name="commit in symbol")
    s.lines.append("wait_commit")
    s.applied(40, pending["basis"])
    s.symbol(40, name="after commit")
    s.bcopy(40)

    # aborts mid-symbol, then a full symbol
    s.symbol(40, cut=tones // 2, name="abort before last")
    s.symbol(5, cut=3, name="abort before last")
    s.symbol(12, scale=20000, name="after abort")

    # saturation: extreme basis, full-scale input
    s.applied(63, s.commit(63, s.extreme(), queue=True))
    s.symbol(63, scale=40000, name="full scale, c saturated")
    s.symbol(63, scale=2000, middle=lambda: s.bcopy(5), name="extreme basis")
    s.read(63, 5)
    s.read(63, 100)
    s.bcopy(63)
    s.symbol(0, initial=True, scale=40000, name="full scale")

    # clk_dp reset mid-symbol: the store survives, the next symbols use it
    s.symbol(12, reset=(tones // 2, 12, 3), name="reset mid-symbol")
    s.symbol(12, name="first after reset")
    s.bcopy(5)
    s.read(40, 64)

    # clk_dp reset during a broadcast and during a commit; other users keep
    # their bases and the cut user restarts from the initial basis. The delays
    # let the previous symbol leave the unit, because a reset drops it too.
    s.lines.append("delay 2000")
    s.symbol(40, reset=(0, 5, 9), name="reset at start")
    s.symbol(40, name="first after reset")
    s.lines.append("delay 2000")
    s.commit_cut(12, s.orthonormal(), 70, 40, 1)
    s.bcopy(40)
    s.symbol(12, initial=True, name="first after reset")
    s.symbol(5, name="random channel")

    # RESIDUAL CASES
    # DFT column 0 of the initial basis with h = 1,000 everywhere gives
    # exactly 9,664 of 32,000,000 per tone outside the subspace.
    s.symbol(33, initial=True, samples=(np.full((tones, ANTENNAS), 1000), np.zeros((tones, ANTENNAS))),
             name="inside, DFT column")
    s.symbol(40, samples=inside(s, 40, 2500, negative=True), name="inside, clamped")
    s.symbol(5, samples=inside(s, 5, 2500, negative=False), name="inside")
    s.symbol(0, initial=True, bypass=True, scale=40000, name="full scale, warm-up")
    s.symbol(40, scale=2, name="low level")
    s.symbol(33, initial=True, bypass=True, scale=2, name="low level, warm-up")
    s.symbol(40, late=True, name="abort after last")
    s.symbol(40, name="after abort")
    for number in range(3):
        s.symbol((5, 40, 63)[number], burst=1, name="back to back")
    s.symbol(5, catchup=True, name="catch-up burst")
    s.lines.append("delay 1000")
    s.symbol(33, initial=True, bypass=True, catchup=True, name="catch-up burst, warm-up")

    # a catch-up symbol started as soon as proj_ready allows after another
    s.lines.append("delay 1000")
    s.symbol(40, catchup=True, name="catch-up burst")
    s.symbol(5, catchup=True, name="catch-up after catch-up")
    s.lines.append("delay 3000")
    s.symbol(40, name="after catch-ups")

    # the trailer's worst case: a warm-up symbol ending in a run that fills
    # the b FIFO to its bound
    late_burst(s)
    return s


def late_burst(s):
    s.lines.append("delay 1000")
    s.bound.append(len(s.symbols))
    s.symbol(33, initial=True, bypass=True, tail=B_FIFO_BOUND, name="late burst, warm-up")
    s.symbol(40, name="after late burst")


def build_full(seed, tones, factor=4):
    """Symbols of every tone at the in-frame rate, each antenna pair one cycle apart."""
    rng = np.random.default_rng(seed)
    s = Script(rng, tones, factor)
    s.applied(7, s.commit(7, s.orthonormal(), queue=True))
    s.symbol(7, burst=1, name="random channel")
    s.symbol(7, burst=1, scale=20000, name="random channel")
    s.symbol(7, initial=True, burst=0, name="initial basis")

    # RESIDUAL CASES
    s.applied(9, s.commit(9, s.extreme(), queue=True))
    s.symbol(9, scale=40000, burst=1, name="full scale, c saturated")
    s.symbol(9, bypass=True, scale=40000, burst=1, name="full scale, warm-up")
    s.symbol(7, catchup=True, name="catch-up burst")
    s.symbol(7, late=True, burst=1, name="abort after last")
    s.symbol(7, samples=inside(s, 7, 2500, negative=True), burst=1, name="inside, clamped")
    s.applied(40, s.commit(40, s.orthonormal(), queue=False))
    late_burst(s)
    return s


def generate(args):
    build = build_full if args.full else build_short
    script = build(args.seed, args.tones, args.factor)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "script.txt"), "w") as handle:
        handle.write("\n".join(script.lines) + "\nfinish\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for name in STREAMS:
            for item in script.expected[name]:
                if item in ("prefix", "cut"):
                    handle.write("%s %s\n" % (name, item))
                elif isinstance(item, tuple):
                    handle.write("%s %d %x\n" % (name, item[0], item[1]))
                else:
                    handle.write("%s %x\n" % (name, item))
        handle.write("tones %d\n" % args.tones)
        for close, user, tones, total, rest, difference, name in script.symbols:
            handle.write("symbol %s %d %d %d %d %d %s\n" % (close, user, tones, total, rest,
                                                           difference, name))
        for number in script.bound:
            handle.write("bound %d\n" % number)
    if args.wrong:
        path = os.path.join(args.out, "expected.txt")
        lines = open(path).read().splitlines()
        index = next(i for i, line in enumerate(lines) if line.startswith("txb ")
                     and (int(line.split()[1], 16) >> 34) == SAMPLE)
        name, value = lines[index].split()
        lines[index] = "%s %x" % (name, int(value, 16) ^ (1 << 16))
        open(path, "w").write("\n".join(lines) + "\n")


# CHECK
def read_record(path):
    """Streams, their write cycles, input events, energy pulses and, in an
    expected file, the symbols with their figures."""
    record = {name: [] for name in STREAMS}
    record.update({"cycles": {"txa": [], "txb": []}, "events": [], "energy": [], "symbols": [],
                   "tones": None, "levels": [], "bound": []})
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "event":
                    record["events"].append((fields[1], int(fields[2])))
                elif kind == "energy":
                    record["energy"].append(tuple(int(x) for x in fields[1:5]))
                elif kind == "tones":
                    record["tones"] = int(fields[1])
                elif kind == "level":
                    record["levels"].append(tuple(int(x) for x in fields[1:4]))
                elif kind == "bound":
                    record["bound"].append(int(fields[1]))
                elif kind == "symbol":
                    record["symbols"].append((fields[1],) + tuple(int(x) for x in fields[2:7])
                                             + (" ".join(fields[7:]),))
                elif kind not in STREAMS:
                    raise ValueError(kind)
                elif fields[1] in ("prefix", "cut"):
                    record[kind].append(fields[1])
                elif kind in ("bcopy", "read"):
                    record[kind].append((int(fields[1]), int(fields[2], 16)))
                else:
                    record[kind].append(int(fields[1], 16))
                    if kind in record["cycles"]:
                        record["cycles"][kind].append(int(fields[2]) if len(fields) > 2 else None)
            except (ValueError, IndexError):
                raise SystemExit("FAIL unit_proj: line %d of %s not understood: %s"
                                 % (number, path, line.strip()))
    return record


def frames(items):
    """Splits an expected entry list into frames of (mode, entries).

    Mode "whole" must match exactly, "prefix" may stop anywhere in its samples
    before its ABORT, and "cut" (a reset) may stop anywhere at all."""
    result, current, mode = [], [], "whole"
    for item in items:
        if item == "prefix":
            mode = "prefix"
        elif item == "cut":
            result.append(("cut", current))
            current, mode = [], "whole"
        else:
            current.append(item)
            if (item >> 34) in (END, ABORT):
                result.append((mode, current))
                current, mode = [], "whole"
    return result


def skip_cut(name, number, frame, observed, position):
    """A frame cut by a reset: any matching prefix, an optional ABORT, then
    the next START. Returns the position after it and an error or None."""
    count = 0
    while (position < len(observed) and count < len(frame)
           and observed[position] == frame[count]):
        position += 1
        count += 1
    if position < len(observed) and observed[position] >> 34 == ABORT:
        position += 1
    if position < len(observed) and observed[position] >> 34 != START:
        return position, "%s frame %d: entry %d after the reset is %09x" % (
            name, number, count, observed[position])
    return position, None


def compare_frames(name, expected, observed):
    errors = []
    position = 0
    for number, (mode, frame) in enumerate(frames(expected)):
        if mode == "cut":
            position, error = skip_cut(name, number, frame, observed, position)
            if error:
                errors.append(error)
                return errors
            continue
        if mode == "whole":
            got = observed[position:position + len(frame)]
            wrong = [i for i in range(len(frame)) if i >= len(got) or got[i] != frame[i]]
            if wrong:
                bad = wrong[0]
                errors.append("%s frame %d: %d of %d entries differ, first %d: %s, expected %09x" % (
                    name, number, len(wrong), len(frame), bad,
                    "%09x" % got[bad] if bad < len(got) else "missing", frame[bad]))
            if len(got) < len(frame) or (got[-1] >> 34) != (frame[-1] >> 34):
                return errors
            position += len(frame)
            continue
        # an aborted frame: both headers, any prefix of the samples, ABORT
        heads, samples, tail = frame[:2], frame[2:-1], frame[-1]
        if observed[position:position + 2] != heads:
            errors.append("%s frame %d: headers of the aborted frame differ" % (name, number))
            return errors
        position += 2
        count = 0
        while (position < len(observed) and (observed[position] >> 34) == SAMPLE
               and count < len(samples)):
            if observed[position] != samples[count]:
                errors.append("%s frame %d sample %d: %09x, expected %09x" % (
                    name, number, count, observed[position], samples[count]))
                return errors
            position += 1
            count += 1
        if position >= len(observed) or observed[position] != tail:
            errors.append("%s frame %d: no ABORT after %d samples" % (name, number, count))
            return errors
        position += 1
    if position != len(observed):
        errors.append("%s: %d entries after the last expected one" % (name, len(observed) - position))
    return errors


def compare_symbols(name, expected, observed, cycles):
    """Symbol frames on a transmit stream. Each good frame carries its four
    trailer entries after the last sample, an aborted one none. A missing
    or wrong trailer is reported without losing the place in the stream.
    Returns the stream errors, the residual errors and, per frame, the write
    cycle of the first trailer entry."""
    errors, residual_errors, trailer_cycles = [], [], {}
    position = 0
    for number, (mode, frame) in enumerate(frames(expected)):
        if mode == "cut":
            position, error = skip_cut(name, number, frame, observed, position)
            if error:
                errors.append(error)
                return errors, residual_errors, trailer_cycles
            continue

        # headers
        heads, tail = frame[:2], frame[-1]
        if mode == "whole":
            samples, words = frame[2:-5], frame[-5:-1]
        else:
            samples, words = frame[2:-1], []
        if observed[position:position + 2] != heads:
            errors.append("%s frame %d: headers differ" % (name, number))
            return errors, residual_errors, trailer_cycles
        position += 2

        # samples and trailer
        run = position
        while run < len(observed) and observed[run] >> 34 == SAMPLE:
            run += 1
        got = observed[position:run]
        for i in range(min(len(got), len(samples))):
            if got[i] != samples[i]:
                errors.append("%s frame %d sample %d: %09x, expected %09x" % (
                    name, number, i, got[i], samples[i]))
                break
        if mode == "whole" and len(got) < len(samples):
            errors.append("%s frame %d: %d sample entries, expected %d and the trailer" % (
                name, number, len(got), len(samples)))
        elif mode == "whole" and len(got) == len(samples):
            residual_errors.append("%s frame %d: no trailer" % (name, number))
        elif mode == "whole":
            extra = got[len(samples):]
            trailer_cycles[number] = (cycles[position + len(samples)],
                                      cycles[position + len(samples) - 1] if samples else None)
            if extra != words:
                residual_errors.append("%s frame %d: trailer %s, expected %s" % (
                    name, number, " ".join("%08x" % (x & 0xFFFFFFFF) for x in extra),
                    " ".join("%08x" % (x & 0xFFFFFFFF) for x in words)))
        elif len(got) > len(samples):
            residual_errors.append("%s frame %d: %d entries after the last sample of an aborted symbol" % (
                name, number, len(got) - len(samples)))
        position = run

        # close
        if position < len(observed) and observed[position] == tail:
            position += 1
        else:
            errors.append("%s frame %d: %s in place of the %s entry" % (
                name, number, "%09x" % observed[position] if position < len(observed) else "nothing",
                "END" if tail >> 34 == END else "ABORT"))
            if position < len(observed) and observed[position] >> 34 != START:
                position += 1
    if position != len(observed):
        errors.append("%s: %d entries after the last expected one" % (name, len(observed) - position))
    return errors, residual_errors, trailer_cycles


def compare_energy(expected, observed):
    """Symbols from the input events, then every energy_valid pulse given to
    the latest symbol closed before it. A good symbol needs exactly one pulse
    with its user and figures, any other symbol none."""
    errors, residual_errors = [], []
    symbols = expected["symbols"]
    seen = []
    for kind, cycle in observed["events"]:
        if kind == "start":
            seen.append({"start": cycle, "last": None, "close": None, "pulse": None})
        elif not seen or seen[-1]["close"] is not None:
            if kind != "reset":
                errors.append("events: %s at cycle %d outside a symbol" % (kind, cycle))
        elif kind == "last":
            seen[-1]["last"] = cycle
        else:
            seen[-1]["close"] = (kind, cycle)
    if len(seen) != len(symbols):
        errors.append("events: %d symbols started, the script has %d" % (len(seen), len(symbols)))
    for number, (symbol, record) in enumerate(zip(symbols, seen)):
        if record["close"] is None or record["close"][0] != symbol[0]:
            errors.append("events: symbol %d closed by %s, expected %s" % (
                number, record["close"] and record["close"][0], symbol[0]))

    for user, total, rest, cycle in observed["energy"]:
        closed = [i for i, record in enumerate(seen) if record["close"] and record["close"][1] < cycle]
        if not closed:
            residual_errors.append("energy_valid at cycle %d before any symbol ended" % cycle)
            continue
        number = closed[-1]
        record = seen[number]
        name = symbols[number][6] if number < len(symbols) else "?"
        if record["close"][0] != "end":
            residual_errors.append("symbol %d (%s): energy_valid after %s" % (
                number, name, record["close"][0]))
        elif record["pulse"] is not None:
            residual_errors.append("symbol %d (%s): second energy_valid" % (number, name))
        elif number < len(symbols):
            record["pulse"] = cycle
            want = symbols[number][1], symbols[number][3], symbols[number][4]
            if (user, total, rest) != want:
                residual_errors.append("symbol %d (%s): energy user %d total %d residual %d, "
                                       "expected %d %d %d" % ((number, name, user, total, rest) + want))
    for number, (symbol, record) in enumerate(zip(symbols, seen)):
        if symbol[0] == "end" and record["pulse"] is None:
            residual_errors.append("symbol %d (%s): no energy_valid" % (number, symbol[6]))
    return errors, residual_errors, seen


def compare_margin(expected, observed, trailer_cycles, bound, margin):
    """The b FIFO high-water mark of proj_top against the specified level,
    the bound case against the bound, and the lead of every trailer over the
    transmitter against the margin. Returns the errors, the marks and, per
    symbol, the smallest margin over both links."""
    errors, margins = [], {}
    symbols, levels = expected["symbols"], observed["levels"]
    if len(levels) != len(symbols):
        errors.append("b FIFO: %d high-water marks for %d symbols" % (len(levels), len(symbols)))
    for number, (model, rtl, _) in enumerate(levels[:len(symbols)]):
        name = symbols[number][6]
        if rtl != model:
            errors.append("symbol %d (%s): b FIFO mark %d, the specified level reaches %d" % (
                number, name, rtl, model))
    for number in expected["bound"]:
        if number >= len(levels):
            errors.append("symbol %d: no b FIFO mark for the bound case" % number)
            continue
        model, rtl, _ = levels[number]
        if model != bound or rtl > bound:
            errors.append("symbol %d (%s): b FIFO mark %d and specified level %d, the case "
                          "must reach the bound of %d and not pass it" % (
                              number, symbols[number][6], rtl, model, bound))
        if not all(number in trailer_cycles[name] for name in ("txa", "txb")):
            errors.append("symbol %d (%s): no trailer to measure" % (number, symbols[number][6]))
    for number, symbol in enumerate(symbols):
        gaps = [trailer_cycles[name][number][0] - trailer_cycles[name][number][1]
                for name in ("txa", "txb")
                if number in trailer_cycles[name] and trailer_cycles[name][number][1] is not None]
        if not gaps:
            continue
        margins[number] = LEAD_CYCLES - max(gaps)
        if margins[number] < margin:
            errors.append("symbol %d (%s): trailer %d cycles after the last sample, a margin "
                          "of %.1f cycles against %d" % (number, symbol[6], max(gaps),
                                                         margins[number], margin))
    return errors, levels, margins


def compare(expected, observed, bound=B_FIFO_BOUND, margin=MARGIN_CYCLES):
    errors, residual_errors, trailer_cycles = [], [], {}
    for name in ("txa", "txb"):
        found = compare_symbols(name, expected[name], observed[name], observed["cycles"][name])
        errors += found[0]
        residual_errors += found[1]
        trailer_cycles[name] = found[2]
    for name in ("bqa", "bqb"):
        errors += compare_frames(name, expected[name], observed[name])
    for name in ("bcopy", "read"):
        got, want = observed[name], expected[name]
        wrong = [i for i in range(max(len(got), len(want)))
                 if i >= len(got) or i >= len(want) or got[i] != want[i]]
        if wrong:
            bad = wrong[0]
            errors.append("%s: %d of %d items differ, first %d: %s, expected %s" % (
                name, len(wrong), len(want), bad,
                "%d %08x" % got[bad] if bad < len(got) else "missing",
                "%d %08x" % want[bad] if bad < len(want) else "nothing"))
    found = compare_energy(expected, observed)
    errors += found[0]
    residual_errors += found[1]
    margin_errors, levels, margins = compare_margin(expected, observed, trailer_cycles, bound,
                                                    margin)
    return errors, residual_errors, margin_errors, table(expected["symbols"], found[2],
                                                         trailer_cycles, levels, margins)


def table(symbols, seen, trailer_cycles, levels, margins):
    """Cycles from the last input pair to the first trailer entry on each
    link and to energy_valid, from the last sample entry to the first
    trailer entry on link A, the b FIFO mark and the trailer margin, per
    symbol."""
    def after(start, cycle):
        return "-" if start is None or cycle is None else "%d" % (cycle - start)

    lines = ["%-3s %-26s %-6s %4s %16s %16s %16s %6s %6s %6s %6s %6s %6s" % (
        "#", "case", "close", "user", "E_h", "E_h - 4 E_c", "E_res", "txa", "txb", "energy",
        "gap", "b fifo", "margin")]
    for number, symbol in enumerate(symbols):
        record = seen[number] if number < len(seen) else {"last": None, "pulse": None}
        trailer_a, last_sample = trailer_cycles["txa"].get(number, (None, None))
        trailer_b = trailer_cycles["txb"].get(number, (None, None))[0]
        mark = "%d" % levels[number][1] if number < len(levels) else "-"
        lines.append("%-3d %-26s %-6s %4d %16d %16d %16d %6s %6s %6s %6s %6s %6s" % (
            number, symbol[6], symbol[0], symbol[1], symbol[3], symbol[5], symbol[4],
            after(record["last"], trailer_a), after(record["last"], trailer_b),
            after(record["last"], record["pulse"]), after(last_sample, trailer_a), mark,
            "%.1f" % margins[number] if number in margins else "-"))
    return lines


def check(args):
    expected = read_record(os.path.join(args.out, "expected.txt"))
    observed = read_record(args.observed or os.path.join(args.out, "observed.txt"))
    errors, residual_errors, margin_errors, lines = compare(expected, observed, args.bound,
                                                            args.margin)
    print("cycles from the last input pair to the trailer and to energy_valid, "
          "and from the last sample entry to the trailer (gap)")
    for line in lines:
        print(line)
    counts = ", ".join("%s %d" % (name, len(observed[name])) for name in STREAMS + ("energy",))
    for line in errors + residual_errors + margin_errors:
        print("ERROR " + line)
    print("%s unit_proj streams (%s)" % ("FAIL" if errors else "PASS", counts))
    print("%s unit_proj residual (%d errors)" % ("FAIL" if residual_errors else "PASS",
                                                len(residual_errors)))
    print("%s unit_proj margin (%d errors, b FIFO bound %d, trailer margin %d cycles)" % (
        "FAIL" if margin_errors else "PASS", len(margin_errors), args.bound, args.margin))
    return 1 if errors or residual_errors or margin_errors else 0


# CHECKER SELF-TEST
def perfect(expected):
    """The record of a projection that meets the expectation, with an
    aborted symbol cut after its last sample and made-up cycles."""
    record = {name: list(expected[name]) for name in ("bcopy", "read")}
    record["cycles"] = {}
    for name in ("txa", "txb", "bqa", "bqb"):
        record[name] = []
        for mode, frame in frames(expected[name]):
            record[name].extend(frame[:2] if mode == "cut" else frame)
        record["cycles"][name] = list(range(len(record[name])))
    record["events"], record["energy"] = [], []
    record["levels"] = [(B_FIFO_BOUND if number in expected["bound"] else 0,) * 2 + (0,)
                        for number in range(len(expected["symbols"]))]
    cycle = 0
    for close, user, tones, total, rest, _, _ in expected["symbols"]:
        record["events"].append(("start", cycle))
        if tones == expected["tones"]:
            record["events"].append(("last", cycle + 1))
        record["events"].append((close, cycle + 2))
        if close == "end":
            record["energy"].append((user, total, rest, cycle + 3))
        cycle += 10
    return record


def self_test(args):
    """The check passes a perfect record and fails one without trailers,
    one with an energy pulse for an aborted symbol, an expectation with the
    factor 1 on E_c and b FIFO marks off the bound case. The DFT case checks
    the formulas by hand figures."""
    failures = 0

    # hand figures: h = 1,000 on all antennas against DFT column 0 of the
    # initial basis gives c = 2,828 and 32,000,000 - 4 x 2,828^2 per tone
    h_re, h_im = np.full((1, ANTENNAS), 1000), np.zeros((1, ANTENNAS))
    c_re, c_im = coefficients(h_re, h_im, *fixed.INITIAL_BASIS)
    total, coefficient_energy = energy(h_re, h_im), energy(c_re, c_im)
    figures = (total, list(c_re[0]), list(c_im[0]), residual(total, coefficient_energy))
    if figures != (32000000, [2828, 0, 0, 0], [0, 0, 0, 0], 9664):
        print("FAIL unit_proj self-test: DFT column figures %s" % (figures,))
        failures += 1
    if residual(total, coefficient_energy, 1) != 24002416:
        print("FAIL unit_proj self-test: factor 1 on the DFT column")
        failures += 1

    with tempfile.TemporaryDirectory() as folder:
        records = {}
        for factor in (4, 1):
            args.factor, args.out = factor, os.path.join(folder, str(factor))
            generate(args)
            records[factor] = read_record(os.path.join(args.out, "expected.txt"))
    expected = records[4]

    bare = perfect(expected)
    for name in ("txa", "txb"):
        kept = []
        for mode, frame in frames(expected[name]):
            if mode == "cut":
                kept.extend(frame[:2])
            elif mode == "whole":
                kept.extend(frame[:-5] + frame[-1:])
            else:
                kept.extend(frame)
        bare[name] = kept
        bare["cycles"][name] = list(range(len(kept)))
    extra = perfect(expected)
    aborted = next(i for i, symbol in enumerate(expected["symbols"]) if symbol[0] == "abort")
    extra["energy"].append((expected["symbols"][aborted][1], 1, 1, 10 * aborted + 3))
    extra["energy"].sort(key=lambda pulse: pulse[3])

    trials = (("a perfect record", expected, perfect(expected), False),
              ("an expectation with the factor 1", records[1], perfect(expected), True),
              ("a record without trailers", expected, bare, True),
              ("an energy pulse after an abort", expected, extra, True))
    for text, want, got, wrong in trials:
        errors, residual_errors, margin_errors, _ = compare(want, got)
        if errors or margin_errors and not wrong or bool(residual_errors) != wrong:
            print("FAIL unit_proj self-test: %s gives %d stream and %d residual errors" % (
                text, len(errors), len(residual_errors)))
            failures += 1
        else:
            print("self-test: %s gives %d residual errors" % (text, len(residual_errors)))

    # b FIFO marks one over the bound and apart from the specified level
    for text, change in (("a b FIFO mark over the bound", (1, 1)),
                         ("a b FIFO mark apart from the specified level", (0, -1))):
        over = perfect(expected)
        for number in expected["bound"]:
            model, rtl, cycle = over["levels"][number]
            over["levels"][number] = (model + change[0], rtl + change[1], cycle)
        errors, residual_errors, margin_errors, _ = compare(expected, over)
        if errors or residual_errors or not margin_errors:
            print("FAIL unit_proj self-test: %s gives %d margin errors" % (text, len(margin_errors)))
            failures += 1
        else:
            print("self-test: %s gives %d margin errors" % (text, len(margin_errors)))
    print("%s unit_proj checker self-test" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("gen", "check", "self-test"))
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--tones", type=int, default=64)
    parser.add_argument("--full", action="store_true", help="the full-rate script")
    parser.add_argument("--wrong", action="store_true", help="flip one expected bit")
    parser.add_argument("--factor", type=int, default=4, help="factor on E_c in E_res")
    parser.add_argument("--observed", help="record to check, OUT/observed.txt by default")
    parser.add_argument("--bound", type=int, default=B_FIFO_BOUND, help="b FIFO entries")
    parser.add_argument("--margin", type=int, default=MARGIN_CYCLES,
                        help="least trailer margin in clk_dp cycles")
    args = parser.parse_args()
    if args.mode == "gen":
        generate(args)
        return 0
    if args.mode == "self-test":
        return self_test(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
