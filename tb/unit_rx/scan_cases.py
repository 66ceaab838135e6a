#!/usr/bin/env python3
import argparse
import copy
import json
import math
import os
import random
import sys
import zlib

UI = 2083                   # ps, half period of the bench's forwarded clock
TAPS = 128
STEP_TAPS = 42
MARGIN_TAPS = 7
G_CONFIG = 16
TARGET_CONFIG = 21
HUNT_BITS = 6
SLACK_PS = 2                # a tap this close to the window's edge may go either way

# Bounds of the checks, in clk_rx cycles unless named otherwise.
BOUNDED_ERROR_TAPS = 3
ONE_TRANSITION_ERROR_PS = 240
TIME_TOLERANCE = 16         # on each part of the cycle table
INTERVAL_TOLERANCE = 2      # on each judged tap
RESULT_CYCLES = 520
RELOCK_AFTER_STEPS = 40     # step slot, 12-cycle refill and three groups, 8 to spare
FIRST_ACCESS_CYCLES = 8
FIFO_LATENCY = 32           # an entry written at the request is read out by then
STEP_CYCLES = 8
POLL_LIMIT = 40000
SPACING = 30000
CLK_RX_NS = 8.332
UNDECODED_WORD = 5
RESULT_FIELDS = 0x137F7F7F
IGNORED_STATUS = 0
FRAME_MARK = "frame"

# Offsets the checker self-test plants in the log's cycles.
PLANT = {"done_shift": 0, "lock_shift": 0, "sweep_offset": 0, "request_shift": 0}

TRAINING = [0xFFFF, 0x9999, 0x4444, 0xCCCC]
SOF, EOF = 0x5A0F, 0xA5F0
KIND_END, KIND_ABORT = 2, 3

STATUS, SCAN_CONTROL, SCAN_STATUS = 0x00, 0x05, 0x06
ABORTED, LOCK_LOSSES = 0x11, 0x14
COUNTERS = (0x10, 0x11, 0x12, 0x13, 0x14)
DELAY_MASK = 0x7F017F


def delay_register(pair):
    return 0x01 + pair


def result_register(pair, word):
    return 0x20 + 8 * pair + word


def delay_value(applied, target):
    return applied | (0x100 if applied != target else 0) | target << 16


# FRAME
def frame_words(seed):
    rng = random.Random(seed)
    header = [0x1000 | 5, 0x0101, 0, 0]
    words = [SOF] + header
    covered = list(header)
    for _ in range(48):
        body = list(TRAINING)
        for _ in range(512):
            value = rng.getrandbits(16)
            body.append(0x7FFF if value == 0x8000 else value)
        words += body
        covered += body
    crc = zlib.crc32(b"".join(w.to_bytes(2, "big") for w in covered))
    words += [crc >> 16, crc & 0xFFFF, EOF]
    assert len(words) == 24776
    return words


# EYE MODEL
PASS, FAIL, EITHER = "P", "F", "?"


def distance(skew, tap_ps, tap):
    """Time from a sample to the nearest change of the pair's data, in ps."""
    phase = (skew + tap * tap_ps) % UI
    return min(phase, UI - phase)


def tap_class(skew, tap_ps, window, tap):
    gap = distance(skew, tap_ps, tap)
    if gap >= window / 2 + SLACK_PS:
        return PASS
    if gap < window / 2 - SLACK_PS:
        return FAIL
    return EITHER


def eye_centres(skew, tap_ps):
    """Taps (real) at which the sample lies half a UI from both changes."""
    return [(k * UI + UI / 2 - skew) / tap_ps for k in range(-2, 16)]


def changes(skew, tap_ps):
    """Taps (real) at which the sample meets a change of the data."""
    return [(k * UI - skew) / tap_ps for k in range(-2, 16)]


def lag_bits(skew, tap_ps, tap):
    """Whole bits by which the pair's sample trails the clock edge."""
    return (skew + tap * tap_ps) // UI


def runs(passes):
    found = []
    start = 0
    for tap in range(1, TAPS + 1):
        if tap == TAPS or passes[tap] != passes[start]:
            found.append((passes[start], start, tap - 1))
            start = tap
    return found


def centre_rule(passes):
    """The specification's centre rule on a combined pass map.

    Returns (outcome, first, last, centre, one_transition). first, last and
    centre are None when the pair has no centre.
    """
    if not any(passes):
        return 1, None, None, None, False
    all_runs = runs(passes)
    bounded = [(last - first, -first, first, last) for value, first, last in all_runs
               if value and first > 0 and last < TAPS - 1]
    if bounded:
        _, _, first, last = max(bounded)
        centre = (first + last) // 2
        rule = False
    else:
        inner = [(first, last) for value, first, last in all_runs
                 if not value and first > 0 and last < TAPS - 1]
        if not inner:
            return 2, None, None, None, False
        first, last = inner[0]
        # the middle rounds away from the centre
        if first > TAPS - 1 - last:
            centre = (first + last + 1) // 2 - STEP_TAPS
        else:
            centre = (first + last) // 2 + STEP_TAPS
        rule = True
    margin = [passes[tap] for tap in range(centre - MARGIN_TAPS, centre + MARGIN_TAPS + 1)
              if 0 <= tap < TAPS]
    return (0 if all(margin) else 3), first, last, centre, rule


def find_skew(tap_ps, window, wanted, start=0):
    """First skew from start (ps, modulo a UI) whose map has no uncertain
    tap and whose rule result (and classes) satisfy wanted."""
    for offset in range(UI):
        skew = (start + offset) % UI
        classes = [tap_class(skew, tap_ps, window, tap) for tap in range(TAPS)]
        if EITHER in classes:
            continue
        if wanted(centre_rule([value == PASS for value in classes]), classes):
            return skew
    raise ValueError("no skew gives the wanted map at %d ps and a %d ps window" % (tap_ps, window))


# CASE BUILDER
class Case:
    """A script for the testbench and the expectations that go with it."""

    def __init__(self, name, tap_ps=25, window=300, seed=1, note=""):
        self.name = name
        self.tap_ps = tap_ps
        self.window = window
        self.seed = seed
        self.note = note
        self.lines = []
        self.items = []
        self.skew = [UI // 2] * 4
        self.random = [False] * 4
        self.forced = [set() for _ in range(4)]
        self.targets = [TARGET_CONFIG] * 4
        self.applied = [TARGET_CONFIG] * 4
        self.g = G_CONFIG
        self.scans_done = 0
        self.labels = 0
        self.monitors = set()       # testbench errors this case provokes on purpose

    def emit(self, line):
        self.lines.append(line)

    def mark(self, stem):
        self.labels += 1
        label = "%s%d" % (stem, self.labels)
        self.emit("mark %s" % label)
        return label

    # link model
    def set_skews(self, skews):
        self.skew = list(skews)
        for pair, value in enumerate(skews):
            self.emit("skew %d %d" % (pair, value))

    def set_random(self, pair):
        self.random[pair] = True
        self.emit("random %d 1" % pair)

    def force(self, pair, first, last):
        self.forced[pair].update(range(first, last + 1))
        self.emit("force %d %d %d" % (pair, first, last))

    def synthetic(self, pair):
        return self.random[pair] or bool(self.forced[pair])

    def classes(self, pair):
        if self.random[pair]:
            return [FAIL] * TAPS
        found = [tap_class(self.skew[pair], self.tap_ps, self.window, tap) for tap in range(TAPS)]
        for tap in self.forced[pair]:
            found[tap] = FAIL
        return found

    def nominal(self, pair):
        """The pass map with every uncertain tap settled by the exact window."""
        return [value == PASS or (value == EITHER and distance(self.skew[pair], self.tap_ps, tap)
                                  >= self.window / 2) for tap, value in enumerate(self.classes(pair))]

    def best_tap(self, pair):
        """The middle of the pair's widest passing run."""
        widest = max((last - first, first, last) for value, first, last in runs(self.nominal(pair))
                     if value)
        return (widest[1] + widest[2]) // 2

    def can_lock(self, taps):
        """Every pair samples cleanly and within the hunt's bits of pair 0."""
        if any(self.random[pair] or self.classes(pair)[taps[pair]] != PASS for pair in range(4)):
            return False
        lags = [lag_bits(self.skew[pair], self.tap_ps, taps[pair]) for pair in range(4)]
        return all(abs(lag - lags[0]) <= HUNT_BITS for lag in lags)

    # script pieces
    def start(self):
        label = self.mark("config")
        self.emit("start 8")
        self.emit("read %x" % SCAN_CONTROL)
        self.emit("read %x" % SCAN_STATUS)
        for pair in range(4):
            self.emit("read %x" % delay_register(pair))
        reads = [(SCAN_CONTROL, 0xFFFFFFFF, G_CONFIG << 8), (SCAN_STATUS, 0xFFFF0001, 0)]
        reads += [(delay_register(pair), DELAY_MASK, delay_value(TARGET_CONFIG, TARGET_CONFIG))
                  for pair in range(4)]
        self.items.append(dict(kind="reads", label=label, reads=reads))

    def write_targets(self, targets):
        label = self.mark("targets")
        steps = max(abs(target - applied) for target, applied in zip(targets, self.applied))
        for pair, target in enumerate(targets):
            self.emit("write %x %x" % (delay_register(pair), target))
        self.targets = list(targets)
        self.applied = list(targets)
        self.emit("wait %d" % (8 * steps + 40))
        for pair in range(4):
            self.emit("read %x" % delay_register(pair))
        self.items.append(dict(kind="reads", label=label,
                               writes=[(delay_register(pair), 0) for pair in range(4)],
                               reads=[(delay_register(pair), DELAY_MASK, delay_value(target, target))
                                      for pair, target in enumerate(targets)]))

    def write_g(self, value, expect):
        label = self.mark("g")
        self.emit("write %x %x" % (SCAN_CONTROL, value << 8))
        self.emit("read %x" % SCAN_CONTROL)
        self.emit("read %x" % SCAN_STATUS)
        self.emit("wait 64")
        self.g = expect
        self.items.append(dict(kind="reads", label=label, writes=[(SCAN_CONTROL, 0)],
                               reads=[(SCAN_CONTROL, 0xFFFFFFFF, expect << 8),
                                      (SCAN_STATUS, 0x1, 0)]))
        self.items.append(dict(kind="no_moves", label=label))

    def lock(self, limit=2000):
        self.emit("lock %d" % limit)

    def remember(self, addresses):
        label = self.mark("counters")
        for address in addresses:
            self.emit("read %x" % address)
        self.items.append(dict(kind="remember", label=label, addresses=list(addresses)))

    def frame(self, expect="pass"):
        label = self.mark("frame")
        self.emit("frame")
        self.emit("wait %d" % SPACING)
        self.items.append(dict(kind="frame", label=label, expect=expect))

    def readall(self):
        self.emit("read %x" % SCAN_CONTROL)
        self.emit("read %x" % SCAN_STATUS)
        for pair in range(4):
            self.emit("read %x" % delay_register(pair))
        for pair in range(4):
            for word in range(5):
                self.emit("read %x" % result_register(pair, word))
        self.emit("read %x" % result_register(0, UNDECODED_WORD))
        for address in COUNTERS:
            self.emit("read %x" % address)

    def scan(self, request=True, during=(), kind="clean", ignored=None, relock=None, **flags):
        """One scan from its request to the readback of its results.

        kind is clean, disturbed (a frame in a sweep) or dark (a frame covers
        both sweeps, so every tap fails). Without request the scan was asked
        for in the first cycle after the reset just before.
        """
        label = self.mark("scan")
        pre_applied = list(self.applied)
        pre_targets = list(self.targets)
        if request:
            self.emit("write %x %x" % (SCAN_CONTROL, self.g << 8 | 1))
        for line in during:
            self.emit(line)
        if ignored:
            self.emit("read %x" % SCAN_STATUS)
            self.emit("write %x %x" % (SCAN_CONTROL, ignored["g"] << 8 | 1))
            self.emit("read %x" % SCAN_CONTROL)
            self.emit("write %x %x" % (delay_register(ignored["pair"]), ignored["target"]))
            self.emit("read %x" % delay_register(ignored["pair"]))
        self.emit("poll %x 1 0 %d" % (SCAN_STATUS, POLL_LIMIT))
        read_label = self.mark("result")
        self.readall()

        pairs = []
        failed = 0
        for pair in range(4):
            if kind == "dark":
                classes, nominal = [FAIL] * TAPS, [False] * TAPS
            else:
                classes, nominal = self.classes(pair), self.nominal(pair)
            outcome, first, last, centre, rule = centre_rule(nominal)
            if outcome == 0 and kind != "disturbed":
                final = centre
            else:
                final = pre_targets[pair]
                failed |= (outcome != 0) << pair
            pairs.append(dict(classes="".join(classes), outcome=outcome, first=first, last=last,
                              centre=centre, rule=rule, final=final, skew=self.skew[pair],
                              physical=not self.synthetic(pair) and kind == "clean"))
        finals = [p["final"] for p in pairs]
        if relock is None:
            relock = self.can_lock(finals)
        if relock:
            self.lock(400)
        self.emit("read %x" % STATUS)
        self.scans_done += 1
        self.targets = list(finals)
        self.applied = list(finals)
        item = dict(kind="scan", label=label, read_label=read_label, scan_kind=kind, g=self.g,
                    request=request, pre_applied=pre_applied, pre_targets=pre_targets, pairs=pairs,
                    failed=failed, count=self.scans_done, relock=relock, ignored=ignored,
                    tap_ps=self.tap_ps)
        item.update(flags)
        self.items.append(item)
        return item

    def lock_map(self):
        """Every pair set to each tap in turn by delay writes, with lock
        expected exactly where the bench's model passes every pair."""
        for tap in range(TAPS):
            label = self.mark("tap")
            for pair in range(4):
                self.emit("write %x %x" % (delay_register(pair), tap))
            self.emit("wait 40")
            self.emit("probe 120")
            classes = [self.classes(pair)[tap] for pair in range(4)]
            if FAIL in classes:
                expect = 0
            elif EITHER in classes:
                expect = None
            else:
                expect = 1
            self.items.append(dict(kind="probe", label=label, tap=tap, expect=expect))
        self.targets = [TAPS - 1] * 4
        self.applied = [TAPS - 1] * 4

    def reset_line(self, how, access, value=0):
        if access == "read_status":
            flags = "1 0 %x 0" % SCAN_STATUS
        elif access == "read_delay":
            flags = "1 0 %x 0" % delay_register(0)
        elif access == "scan":
            flags = "1 1 %x %x" % (SCAN_CONTROL, self.g << 8 | 1)
        elif access == "write":
            flags = "1 1 %x %x" % (delay_register(0), value)
        else:
            flags = "0 0 0 0"
        if how == "reset":
            self.emit("reset 20 %s" % flags)
        else:
            self.emit("loss 3000 8 %s" % flags)

    def abandon(self, how, tap, phase, access=None):
        """A scan cut by a soft reset or a clock loss once pair 0 reaches tap
        in the up or down sweep, with an access in the first cycle after."""
        label = self.mark("abandon")
        pre_targets = list(self.targets)
        self.emit("write %x %x" % (SCAN_CONTROL, self.g << 8 | 1))
        self.emit("waittap 0 %d %d" % (0 if phase == "up" else 127, POLL_LIMIT))
        self.emit("waittap 0 %d %d" % (tap, POLL_LIMIT))
        value = self.best_tap(0) + 3
        self.reset_line(how, access, value)
        item = dict(kind="abandon", label=label, how=how, access=access, g=self.g,
                    count=self.scans_done, pre_targets=pre_targets)
        self.items.append(item)
        self.applied = [TARGET_CONFIG] * 4
        if access == "scan":
            return
        if access == "write":
            self.targets[0] = value
        item["targets"] = list(self.targets)
        self.emit("wait %d" % (8 * 110 + 40))
        item["read_label"] = self.mark("after")
        self.emit("read %x" % SCAN_STATUS)
        self.emit("read %x" % SCAN_CONTROL)
        for pair in range(4):
            self.emit("read %x" % delay_register(pair))
        self.applied = list(self.targets)

    def held(self, how, access=None, value=None):
        """A reset outside a scan, after which every pair steps from 21 to its target."""
        label = self.mark("held")
        self.reset_line(how, access, value)
        if access == "write":
            self.targets[0] = value
        self.lock(2000)
        read_label = self.mark("heldread")
        for pair in range(4):
            self.emit("read %x" % delay_register(pair))
        self.emit("read %x" % SCAN_STATUS)
        self.applied = list(self.targets)
        self.items.append(dict(kind="held", label=label, read_label=read_label, how=how,
                               access=access, targets=list(self.targets), count=self.scans_done))

    def script(self):
        return "\n".join(self.lines + ["finish"]) + "\n"

    def plusargs(self):
        return ["+delayf_tap_ps=%d" % self.tap_ps, "+edge_window_ps=%d" % self.window,
                "+edge_seed=%d" % self.seed, "+bit_seed=%d" % self.seed]


# CASES
def case_eyes(tap_ps):
    """A bounded eye between runs cut at tap 0 and tap 127, one transition
    centred on either side, and a failing run touching tap 127."""
    case = Case("eyes%d" % tap_ps, tap_ps=tap_ps, note="bounded eye with cut runs, one transition")
    cut_both = find_skew(tap_ps, 300, lambda r, c: not r[4] and r[0] == 0
                         and c[0] == PASS and c[127] == PASS, start=300)
    below = find_skew(tap_ps, 300, lambda r, c: r[4] and r[3] < r[1], start=900)
    above = find_skew(tap_ps, 300, lambda r, c: r[4] and r[3] > r[2], start=200)
    fail_top = find_skew(tap_ps, 300, lambda r, c: not r[4] and c[127] == FAIL, start=1500)
    case.set_skews([cut_both + UI, below, above + UI, fail_top])
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.scan()
    case.frame()
    return case


def case_phases(tap_ps, seed):
    """Pairs at random phases, scanned twice."""
    rng = random.Random(seed)
    case = Case("phases%d_%d" % (tap_ps, seed), tap_ps=tap_ps, seed=seed, note="random phases")
    case.set_skews([rng.randrange(UI) + UI * rng.randrange(2) for _ in range(4)])
    case.start()
    case.scan()
    case.scan()
    case.frame()
    return case


def width_is(wanted):
    return lambda r, c: r[1] is not None and not r[4] and r[2] - r[1] + 1 == wanted


MARGIN_WINDOWS = {20: 1793, 25: 1720, 30: 1648}


def case_margin(tap_ps):
    """Bounded eyes of 15 taps (accepted) and 14 taps (margin under 7)."""
    window = MARGIN_WINDOWS[tap_ps]
    case = Case("margin%d" % tap_ps, tap_ps=tap_ps, window=window, note="eyes of 14 and 15 taps")
    fifteen = find_skew(tap_ps, window, width_is(15), start=100)
    fourteen = find_skew(tap_ps, window, width_is(14), start=100)
    case.set_skews([fifteen, fourteen + UI, find_skew(tap_ps, window, width_is(15), start=fifteen + 700),
                    find_skew(tap_ps, window, width_is(14), start=fourteen + 700)])
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.scan()
    return case


def case_wide_window():
    """One transition at 20 ps taps with a 1.56 ns edge window."""
    case = Case("widewindow", tap_ps=20, window=1560, note="one transition, 1.56 ns window")
    one = find_skew(20, 1560, lambda r, c: r[4] and r[0] == 3, start=0)
    one_other = find_skew(20, 1560, lambda r, c: r[4] and r[0] == 3 and r[3] > r[2], start=0)
    bounded = find_skew(20, 1560, lambda r, c: not r[4] and r[0] == 0, start=0)
    case.set_skews([bounded, one, one_other + UI, bounded + 10])
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.scan()
    return case


def case_random_data():
    """A pair that carries random data has no passing tap."""
    case = Case("randompair", note="one pair with random data")
    case.set_skews([900, 1000, 1100, 1200])
    case.set_random(2)
    case.start()
    case.write_g(2, 2)
    case.write_targets([40, 50, 60, 70])
    case.scan()
    return case


def case_wider_than_ui():
    """An edge window wider than the UI leaves no passing tap on any pair."""
    case = Case("widerthanui", window=2300, note="window wider than the UI")
    case.set_skews([900, 1000, 1100, 1200])
    case.start()
    case.write_g(2, 2)
    case.write_targets([10, 30, 90, 120])
    case.scan()
    return case


def case_near_phase(flip):
    """Pairs 50 ps apart at one transition end on opposite sides of it, with
    5 bits of pin skew on top, so the hunt sees 6 bits."""
    case = Case("nearphase%d" % flip, note="E4, opposite sides and 5 bits of pin skew")
    lower = find_skew(25, 300, lambda r, c: r[4] and r[3] < 40 and r[1] + r[2] == 129, start=300)
    upper = lower + 50
    base = 5 * UI
    if flip == 0:
        skews = [base + lower, 2 * base + upper, lower, base + upper]
    else:
        skews = [base + upper, 2 * base + upper, lower, base + lower]
    case.set_skews(skews)
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    item = case.scan()
    finals = [p["final"] for p in item["pairs"]]
    lags = [lag_bits(skews[pair], 25, finals[pair]) - lag_bits(skews[0], 25, finals[0])
            for pair in range(4)]
    assert max(abs(lag) for lag in lags) == HUNT_BITS, lags
    case.frame()
    return case


def case_g_limits():
    """G written as 0, 1, 19 and 31, a G write without a scan, scans at 18 and 2."""
    case = Case("glimits", note="G clamping, scans at 2 and 18")
    case.set_skews([300, 700, 1300, 1900])
    case.start()
    case.write_g(0, 2)
    case.write_g(1, 2)
    case.write_g(19, 18)
    case.write_g(31, 18)
    case.scan()
    case.write_g(2, 2)
    case.scan()
    case.write_g(16, 16)
    return case


def case_repeat(tap_ps, seed, g, scans=12):
    """Repeated scans of a clean idle link. From G = 4 none may read
    disturbed; at G = 2 one can, and it must then move no delay."""
    rng = random.Random(100 + seed)
    case = Case("repeat%d_g%d_%d" % (tap_ps, g, seed), tap_ps=tap_ps, seed=seed,
                note="%d scans at G = %d" % (scans, g))
    case.set_skews([rng.randrange(UI) for _ in range(4)])
    case.start()
    case.write_g(g, g)
    for _ in range(scans):
        case.write_targets([case.best_tap(pair) for pair in range(4)])
        case.scan(kind="clean" if g >= 4 else "either")
    return case


def case_frame(phase):
    """A frame that starts in a sweep disturbs the scan."""
    case = Case("frame%s" % phase, note="frame starting in the %s sweep" % phase)
    case.set_skews([400, 800, 1200, 1600])
    case.start()
    case.write_targets([case.best_tap(pair) - 3 for pair in range(4)])
    case.lock()
    if phase == "up":
        during = ["waittap 0 0 %d" % POLL_LIMIT, "waittap 0 50 %d" % POLL_LIMIT, "frame"]
    else:
        during = ["waittap 0 127 %d" % POLL_LIMIT, "waittap 0 70 %d" % POLL_LIMIT, "frame"]
    case.scan(during=during, kind="disturbed", relock=False, frame_refused=True)
    case.emit("wait %d" % SPACING)
    case.lock()
    case.frame()
    return case


def case_frame_descent():
    """A frame that starts in the descent from tap 127 at G = 18 covers both sweeps."""
    case = Case("framedescent", note="frame in the descent, G = 18, descent of 127 taps")
    case.set_skews([400, 800, 1200, 1600])
    case.start()
    case.write_g(18, 18)
    case.write_targets([127, 127, 127, 127])
    case.scan(during=["frame"], kind="dark", relock=False, frame_refused=True)
    case.emit("wait 8000")
    case.lock()
    case.frame()
    return case


def case_frame_request():
    """A scan requested inside a frame closes it with ABORT."""
    case = Case("framerequest", note="scan requested inside a frame")
    case.set_skews([500, 900, 1300, 1700])
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.write_g(2, 2)
    case.remember([ABORTED, LOCK_LOSSES])
    case.emit("frame")
    case.emit("wait 2000")
    case.scan(kind="dark", relock=False, aborts_frame=True)
    case.emit("wait %d" % SPACING)
    case.lock()
    case.frame()
    return case


def case_ignored():
    """A scan request and a delay write during a scan are ignored."""
    window = MARGIN_WINDOWS[25]
    case = Case("ignored", window=window, note="request and delay write during a scan")
    fifteen = find_skew(25, window, width_is(15), start=100)
    fourteen = find_skew(25, window, width_is(14), start=100)
    case.set_skews([fifteen, fourteen, fifteen + 400, fifteen + 800])
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.scan(ignored=dict(g=5, pair=1, target=99))
    return case


def case_rules():
    """Forced maps for the rule's corners, and a one-transition tie."""
    case = Case("rules", note="equal and unequal bounded runs, outcome 2, one-transition tie")
    tie = find_skew(25, 300, lambda r, c: r[4] and r[1] + r[2] == 127, start=0)
    bounded = find_skew(25, 300, lambda r, c: not r[4] and r[0] == 0 and r[2] - r[1] > 60, start=0)
    first, last = centre_rule([tap_class(bounded, 25, 300, tap) == PASS for tap in range(TAPS)])[1:3]
    low_run = find_skew(25, 300, lambda r, c: all(v == PASS for v in c[:70]) and FAIL in c[70:],
                        start=0)
    case.set_skews([bounded, bounded + UI, low_run, tie])
    width = last - first + 1
    if width % 2:
        case.force(0, first + width // 2, first + width // 2)
    else:
        case.force(0, first + width // 2 - 1, first + width // 2)
    split = (first + last) // 2
    case.force(1, split - 12, split - 8)
    case.force(2, 70, 127)
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    item = case.scan()
    assert [p["outcome"] for p in item["pairs"]] == [0, 0, 2, 0]
    assert item["pairs"][0]["last"] < first + width // 2 and item["pairs"][1]["first"] == split - 7
    return case


def case_abandon():
    """Soft resets and clock losses during scans, with an access in the first
    cycle after each."""
    case = Case("abandon", note="reset and clock loss in both sweeps")
    case.set_skews([450, 850, 1250, 1650])
    case.start()
    case.write_g(4, 4)
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.abandon("reset", 50, "up", access="read_status")
    case.lock()
    case.abandon("loss", 60, "down", access="read_status")
    case.lock()
    case.abandon("reset", 30, "down", access="scan")
    case.scan(request=False)
    case.abandon("loss", 100, "up", access="write")
    case.lock()
    return case


def case_held():
    """Targets at tap 127 held through a soft reset and a clock loss, with
    tap 21 outside some pairs' eyes."""
    case = Case("held", note="targets at 127 through resets")
    far = find_skew(25, 300, lambda r, c: all(v == PASS for v in c[118:]) and c[21] == FAIL, start=0)
    others = [find_skew(25, 300, lambda r, c, tap=tap: all(v == PASS for v in c[118:]) and c[tap] == FAIL,
                        start=0) for tap in (17, 24, 27)]
    case.set_skews([far, others[0], others[1] + UI, others[2]])
    case.start()
    case.write_targets([127, 127, 127, 127])
    case.lock()
    case.held("reset", access="read_delay")
    case.held("loss")
    case.held("reset", access="write", value=122)
    case.held("loss", access="read_delay")
    return case


def one_transition_error(skew, tap_ps, window):
    """Error (ps) of the one-transition rule on the bench's map, or None."""
    classes = [tap_class(skew, tap_ps, window, tap) for tap in range(TAPS)]
    if EITHER in classes:
        return None
    outcome, first, last, centre, rule = centre_rule([value == PASS for value in classes])
    if not rule:
        return None
    middle = (first + last) / 2
    change = min(changes(skew, tap_ps), key=lambda t: abs(t - middle))
    eye = change + (UI / 2 / tap_ps if centre > middle else -UI / 2 / tap_ps)
    return (centre - eye) * tap_ps


def case_worst_phase(tap_ps, window):
    """One transition at the four phases with the largest error of the
    42-tap step, found on the bench's model."""
    case = Case("worstphase%d" % tap_ps, tap_ps=tap_ps, window=window,
                note="one transition, largest error of the step")
    errors = [(abs(one_transition_error(skew, tap_ps, window) or 0), skew) for skew in range(UI)]
    worst = [skew for _, skew in sorted(errors, reverse=True)[:4]]
    case.set_skews([worst[0], worst[1] + UI, worst[2], worst[3]])
    case.start()
    case.write_targets([case.best_tap(pair) for pair in range(4)])
    case.lock()
    case.scan()
    return case


def case_lock_map(tap_ps, window, skew):
    """The bench's eye model against the DELAYF and IDDRX2F models, seen
    through the receiver's lock at every tap, without a scan."""
    name = "lockmap%d" % tap_ps + ("" if window == 300 else "_%d" % window)
    case = Case(name, tap_ps=tap_ps, window=window, note="eye model, lock at every tap")
    case.set_skews([skew, skew + UI, skew, skew + 2 * UI])
    case.start()
    case.lock_map()
    return case


def case_monitors():
    """Bad inputs for the testbench's own monitors, each of which must fire."""
    case = Case("monitors", note="testbench monitors on bad inputs")
    case.set_skews([900, 1000, 1100, 1200])
    case.set_random(1)
    case.start()
    case.emit("glitch 2 3")
    case.emit("poll %x 80000000 80000000 200" % SCAN_STATUS)
    case.emit("lock 100")
    case.emit("waittap 0 100 100")
    case.emit("unanswered %x" % SCAN_STATUS)
    case.monitors = {"move_wide", "step_gap", "poll_timeout", "lock_timeout", "tap_timeout", "no_answer"}
    return case


def all_cases():
    return ([case_eyes(tap_ps) for tap_ps in (25, 20, 30)]
            + [case_margin(tap_ps) for tap_ps in (25, 20, 30)]
            + [case_wide_window(), case_worst_phase(30, 32), case_worst_phase(20, 680),
               case_random_data(), case_wider_than_ui(),
               case_near_phase(0), case_near_phase(1), case_g_limits()]
            + [case_repeat(tap_ps, seed, 4) for tap_ps, seed in ((25, 1), (20, 2), (30, 3))]
            + [case_repeat(25, 4, 2)]
            + [case_frame("up"), case_frame("down"), case_frame_descent(), case_frame_request(),
               case_ignored(), case_rules(), case_abandon(), case_held()]
            + [case_phases(tap_ps, seed) for tap_ps in (20, 25, 30) for seed in (11, 12, 13)]
            + [case_lock_map(25, 300, 700), case_lock_map(20, 300, 1500), case_lock_map(30, 300, 300),
               case_lock_map(25, 1720, 112), case_monitors()])


# LOG
class Failure(Exception):
    pass


def parse_log(path):
    entries = []
    done = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DONE":
                done = True
                continue
            if len(fields) < 2 or fields[0] not in ("L", "M", "R", "W", "P", "X", "E", "S", "F") \
                    or not fields[1].isdigit():
                raise Failure("unparsed log line %d: %r" % (number, line))
            entries.append((fields[0], int(fields[1]), fields[2:]))
    if not done:
        raise Failure("the log has no DONE line, so the simulation did not finish")
    return entries


def accesses(entries):
    """(kind, cycle, address, value, status) of every logged access."""
    return [(kind, cycle, int(fields[0], 16), int(fields[1], 16), int(fields[2]))
            for kind, cycle, fields in entries if kind in ("R", "W")]


def first_read(entries, address):
    for kind, _, found, value, status in accesses(entries):
        if kind == "R" and found == address:
            return value, status
    raise Failure("register %05x was not read" % address)


def moves_of(entries):
    found = {pair: [] for pair in range(4)}
    for kind, cycle, fields in entries:
        if kind == "M":
            found[int(fields[0])].append((cycle, int(fields[1])))
    return found


def compress(taps):
    spans = []
    for tap in taps:
        if spans and spans[-1][1] == tap - 1:
            spans[-1][1] = tap
        else:
            spans.append([tap, tap])
    return ",".join("%d" % a if a == b else "%d-%d" % (a, b) for a, b in spans)


class Checker:
    def __init__(self, case, entries):
        self.case = case
        self.entries = entries
        self.failures = []
        self.figures = []
        self.remembered = {}
        self.start = {}
        self.order = []
        for index, (kind, _, fields) in enumerate(entries):
            if kind == "X" and fields[0] == "mark":
                self.start[fields[1]] = index
                self.order.append(fields[1])

    def fail(self, text):
        self.failures.append(text)

    def segment(self, label, through=None):
        """Entries from a mark up to the mark after through (or after label)."""
        last = self.order.index(through or label)
        end = self.start[self.order[last + 1]] if last + 1 < len(self.order) else len(self.entries)
        return self.entries[self.start[label] + 1:end]

    def after(self, label):
        return self.entries[self.start[label] + 1:]

    def before(self, label):
        return self.entries[:self.start[label]]

    def expect_read(self, label, entries, address, mask, value, what):
        got, status = first_read(entries, address)
        if status != 0 or got & mask != value & mask:
            self.fail("%s: %s reads %08x status %d, expected %08x under mask %08x" % (
                label, what, got, status, value, mask))

    # simple items
    def check_reads(self, item):
        entries = self.segment(item["label"])
        for address, mask, value in item.get("reads", []):
            self.expect_read(item["label"], entries, address, mask, value, "register %05x" % address)
        for address, status in item.get("writes", []):
            found = [a for a in accesses(entries) if a[0] == "W" and a[2] == address]
            if not found or any(a[4] != status for a in found):
                self.fail("%s: write of %05x answered %s, expected status %d" % (
                    item["label"], address, [a[4] for a in found], status))

    def check_no_moves(self, item):
        if any(entry[0] == "M" for entry in self.segment(item["label"])):
            self.fail("%s: a G write with bit 0 clear moved a pair" % item["label"])

    def check_probe(self, item):
        probes = [e for e in self.segment(item["label"]) if e[0] == "X" and e[2][0] == "probe"]
        if not probes:
            raise Failure("no lock probe")
        if item["expect"] is not None and int(probes[0][2][1]) != item["expect"]:
            self.fail("%s: lock %s at tap %d, the bench's eye model expects %s" % (
                item["label"], probes[0][2][1], item["tap"], item["expect"]))

    def check_remember(self, item):
        for address in item["addresses"]:
            self.remembered[address] = first_read(self.segment(item["label"]), address)[0]

    def check_frame(self, item):
        entries = self.segment(item["label"])
        starts = [e for e in entries if e[0] == "S"]
        closes = [e for e in entries if e[0] == "F"]
        if len(starts) != 2 or len(closes) != 1:
            self.fail("%s: %d START and %d closing entries for the frame, expected 2 and 1" % (
                item["label"], len(starts), len(closes)))
            return
        kind, samples, wrong = (int(v) for v in closes[0][2])
        if kind != KIND_END or samples != 48 * 256 or wrong != 0:
            self.fail("%s: frame closed with kind %d after %d samples, %d wrong; expected END "
                      "after 12288 right ones" % (item["label"], kind, samples, wrong))

    # scans
    def check_scan(self, item):
        label = item["label"]
        entries = self.segment(label, item["read_label"])
        judged = 20 + 4 * item["g"]
        if item["request"]:
            requests = [a for a in accesses(entries) if a[0] == "W" and a[2] == SCAN_CONTROL and a[3] & 1]
            if not requests:
                raise Failure("no scan request in the log")
            request = requests[0][1]
            if requests[0][4] != 0:
                self.fail("%s: the scan request answered status %d" % (label, requests[0][4]))
        else:
            releases = [e for e in self.before(label) if e[0] == "X" and e[2][0] == "released"]
            request = releases[-1][1]
        polls = [e for e in entries if e[0] == "P"]
        if not polls:
            raise Failure("the scan never showed bit 0 clear")
        done = polls[0][1] + PLANT["done_shift"]
        end_cycle = entries[-1][1] if entries else done

        # A scan at G = 2 may read disturbed, and then no pair may move.
        kind = item["scan_kind"]
        finals = [p["final"] for p in item["pairs"]]
        if kind == "either":
            kind = "clean"
            if first_read(self.segment(item["read_label"]), SCAN_STATUS)[0] & 0x4:
                kind = "disturbed"
                finals = list(item["pre_targets"])
            self.figures.append(dict(kind="either", label=label, disturbed=kind == "disturbed"))
        moves = moves_of([e for e in self.entries if request - 1 <= e[1] <= end_cycle])

        # sequence and times
        descent = max(item["pre_applied"])
        sweep_cycles = {}
        measured_sweeps = None
        for pair in range(4):
            start = item["pre_applied"][pair]
            final = finals[pair]
            path = list(range(start - 1, -1, -1)) + list(range(1, 128)) + list(range(126, -1, -1)) \
                + list(range(1, final + 1))
            taps = [tap for _, tap in moves[pair]]
            if taps != path:
                index = next((i for i, (a, b) in enumerate(zip(taps, path)) if a != b), min(len(taps), len(path)))
                self.fail("%s: pair %d made %d steps, expected %d down to 0, 127 up, 127 down and %d up; "
                          "first difference at step %d (%s against %s)" % (
                              label, pair, len(taps), len(path) - start - 254, final, index,
                              taps[index:index + 4], path[index:index + 4]))
                continue
            own = moves[pair]
            sweep = own[start:start + 254]
            sweep_cycles[pair] = [cycle + (PLANT["sweep_offset"] if pair == 3 else 0) for cycle, _ in sweep]
            back = own[start + 254:]
            first_up = sweep[0][0] - request
            if abs(first_up - (8 * descent + judged)) > TIME_TOLERANCE:
                self.fail("%s: pair %d's first up step came %d cycles after the request, expected "
                          "8 x %d + %d" % (label, pair, first_up, descent, judged))
            gaps = [b[0] - a[0] for a, b in zip(sweep, sweep[1:])]
            turn = gaps.pop(126)
            wrong = sorted(set(gap for gap in gaps if abs(gap - judged) > INTERVAL_TOLERANCE))
            if wrong:
                self.fail("%s: pair %d judged taps in %s cycles, expected %d" % (label, pair, wrong[:6], judged))
            if abs(turn - 2 * judged) > 2 * INTERVAL_TOLERANCE:
                self.fail("%s: pair %d spent %d cycles at tap 127, expected %d for its two judgements" % (
                    label, pair, turn, 2 * judged))
            sweeps_end = sweep[-1][0] + judged - request
            measured_sweeps = sweeps_end if measured_sweeps is None else measured_sweeps
            if abs(sweeps_end - (8 * descent + 256 * judged)) > TIME_TOLERANCE:
                self.fail("%s: pair %d's sweeps ended %d cycles after the request, expected %d" % (
                    label, pair, sweeps_end, 8 * descent + 256 * judged))
            if back:
                result_time = back[0][0] - request - (8 * descent + 256 * judged)
                if result_time > RESULT_CYCLES + TIME_TOLERANCE:
                    self.fail("%s: pair %d's first step after the sweeps came %d cycles after their end, "
                              "limit %d" % (label, pair, result_time, RESULT_CYCLES))
                if back[-1][0] > done:
                    self.fail("%s: pair %d stepped at cycle %d, after done at %d" % (
                        label, pair, back[-1][0], done))
                spacing = [b[0] - a[0] for a, b in zip(back, back[1:])]
                if spacing and max(spacing) > STEP_CYCLES + INTERVAL_TOLERANCE:
                    self.fail("%s: pair %d stepped to its end tap every %d cycles, expected 8" % (
                        label, pair, max(spacing)))
        last_move = max([request] + [cycle for pair in moves for cycle, _ in moves[pair] if cycle <= done])
        for pair in sweep_cycles:
            if sweep_cycles[pair] != sweep_cycles.get(0, sweep_cycles[pair]):
                self.fail("%s: pair %d swept in other cycles than pair 0" % (label, pair))
        whole = done - request
        limit = 8 * descent + 256 * judged + RESULT_CYCLES + 8 * max(finals)
        if whole > limit + TIME_TOLERANCE or whole < 8 * descent + 256 * judged:
            self.fail("%s: the scan took %d cycles, expected %d to %d from the cycle table" % (
                label, whole, 8 * descent + 256 * judged, limit))
        self.figures.append(dict(kind="time", label=label, g=item["g"], descent=descent, whole=whole,
                                 sweeps=measured_sweeps or 0, expected_sweeps=8 * descent + 256 * judged,
                                 table=8 * 127 + 256 * judged + RESULT_CYCLES + 8 * 127))

        # registers
        results = self.segment(item["read_label"])
        self.expect_read(label, results, SCAN_CONTROL, 0x1F01, item["g"] << 8, "0x00005")
        status = 0x2 | (0x4 if kind == "disturbed" else 0) | item["failed"] << 4 | item["count"] << 16
        self.expect_read(label, results, SCAN_STATUS, 0xFFFF000F if kind == "disturbed" else 0xFFFF00FF,
                         status, "0x00006")
        for pair in range(4):
            final = finals[pair]
            self.expect_read(label, results, delay_register(pair), DELAY_MASK, delay_value(final, final),
                             "pair %d delay" % pair)
        _, status = first_read(results, result_register(0, UNDECODED_WORD))
        if status != 2:
            self.fail("%s: offset %05x answered status %d, expected 2" % (
                label, result_register(0, UNDECODED_WORD), status))
        if kind != "disturbed":
            for pair in range(4):
                self.check_result(item, results, pair)

        # lock and FIFO
        locks = [(e[1] - PLANT["lock_shift"], int(e[2][0])) for e in self.after(label) if e[0] == "L"]
        levels = [(e[1] - PLANT["lock_shift"], int(e[2][0])) for e in self.entries if e[0] == "L"]
        before = [level for cycle, level in levels if cycle <= request + PLANT["request_shift"] + 8]
        if before and before[-1] == 1:
            self.fail("%s: the receiver was still in lock 8 cycles after the request" % label)
        held = [cycle for cycle, level in locks if level == 1 and request + 4 < cycle <= done]
        if held:
            self.fail("%s: lock rose at cycle %d during the scan" % (label, held[0]))
        if item["relock"]:
            rises = [cycle for cycle, level in locks if level == 1 and cycle > request + 4]
            if not rises:
                self.fail("%s: no lock after the scan" % label)
            elif rises[0] <= last_move:
                self.fail("%s: lock at cycle %d before the last step at %d" % (label, rises[0], last_move))
            else:
                if rises[0] - last_move > RELOCK_AFTER_STEPS:
                    self.fail("%s: lock %d cycles after the last step, limit %d" % (
                        label, rises[0] - last_move, RELOCK_AFTER_STEPS))
                self.figures.append(dict(kind="relock", label=label, cycles=rises[0] - last_move))
        fifo = [e for e in entries if e[0] in ("S", "F") and request + FIFO_LATENCY < e[1] <= done]
        if item.get("aborts_frame"):
            closes = [e for e in entries if e[0] == "F" and e[1] <= request + FIFO_LATENCY]
            if not closes or int(closes[0][2][0]) != KIND_ABORT:
                self.fail("%s: the frame under way at the request was not closed with ABORT" % label)
            self.expect_read(label, results, ABORTED, 0xFFFFFFFF, self.remembered.get(ABORTED, -1) + 1,
                             "0x00011 aborted frames")
            self.expect_read(label, results, LOCK_LOSSES, 0xFFFFFFFF, self.remembered.get(LOCK_LOSSES, -1),
                             "0x00014 lock losses")
        if fifo:
            self.fail("%s: FIFO entry %s written at cycle %d during the scan" % (label, fifo[0][0], fifo[0][1]))
        if item.get("frame_refused"):
            following = self.order[self.order.index(item["read_label"]) + 1:]
            stop = next((l for l in following if l.startswith(FRAME_MARK)), None)
            window = self.entries[self.start[label]:self.start[stop] if stop else len(self.entries)]
            starts = [e for e in window if e[0] == "S"]
            if starts:
                self.fail("%s: the frame sent during the scan was accepted (START at cycle %d)" % (
                    label, starts[0][1]))
        if item.get("ignored"):
            self.check_ignored(item, entries, request)

    def check_result(self, item, results, pair):
        label = item["label"]
        expect = item["pairs"][pair]
        words = []
        for word in range(5):
            value, status = first_read(results, result_register(pair, word))
            if status != 0:
                self.fail("%s: pair %d result word %d answered status %d" % (label, pair, word, status))
            words.append(value)
        passes = [bool(words[tap // 32] >> (tap % 32) & 1) for tap in range(TAPS)]
        classes = expect["classes"]
        wrong = [tap for tap in range(TAPS)
                 if classes[tap] != EITHER and passes[tap] != (classes[tap] == PASS)]
        if wrong:
            self.fail("%s: pair %d pass map differs from the bench's at taps %s" % (label, pair, compress(wrong)))
        first, last = words[4] & 0x7F, words[4] >> 8 & 0x7F
        centre, outcome, rule = words[4] >> 16 & 0x7F, words[4] >> 24 & 3, words[4] >> 28 & 1
        own = centre_rule(passes)
        if outcome != expect["outcome"]:
            self.fail("%s: pair %d outcome %d, expected %d" % (label, pair, outcome, expect["outcome"]))
        if outcome != own[0]:
            self.fail("%s: pair %d outcome %d, the rule on the pair's own map gives %d" % (
                label, pair, outcome, own[0]))
        if own[3] is not None and (first, last, centre, rule) != (own[1], own[2], own[3], int(own[4])):
            self.fail("%s: pair %d reports run %d to %d, centre %d, rule bit %d; the rule on the pair's "
                      "own map gives %d to %d, centre %d, rule bit %d" % (
                          label, pair, first, last, centre, rule, own[1], own[2], own[3], own[4]))
        if words[4] & ~RESULT_FIELDS:
            self.fail("%s: pair %d result word %08x has bits outside its fields" % (label, pair, words[4]))
        if expect["physical"] and expect["centre"] is not None and outcome in (0, 3):
            self.check_centre(item, pair, centre, bool(rule), first, last, expect)

    def check_centre(self, item, pair, centre, rule, first, last, expect):
        label = item["label"]
        tap_ps = item["tap_ps"]
        skew = expect["skew"]
        if not rule:
            eye = min(eye_centres(skew, tap_ps), key=lambda c: abs(c - centre))
            error = centre - eye
            if abs(error) > BOUNDED_ERROR_TAPS:
                self.fail("%s: pair %d centre %d is %.2f taps from the eye centre at %.2f, limit %d" % (
                    label, pair, centre, error, eye, BOUNDED_ERROR_TAPS))
        else:
            middle = (first + last) / 2
            change = min(changes(skew, tap_ps), key=lambda t: abs(t - middle))
            eye = change + (UI / 2 / tap_ps if centre > middle else -UI / 2 / tap_ps)
            error = centre - eye
            if abs(error) * tap_ps > ONE_TRANSITION_ERROR_PS:
                self.fail("%s: pair %d centre %d is %.0f ps from the eye centre at %.2f, limit %d ps" % (
                    label, pair, centre, error * tap_ps, eye, ONE_TRANSITION_ERROR_PS))
        self.figures.append(dict(kind="centre", label=label, pair=pair, tap_ps=tap_ps, rule=int(rule),
                                 centre=centre, eye=round(eye, 2), error_taps=round(error, 2),
                                 error_ps=round(error * tap_ps)))

    def check_ignored(self, item, entries, request):
        label = item["label"]
        ignored = item["ignored"]
        after = [e for e in entries if e[1] > request]
        writes = [a for a in accesses(after) if a[0] == "W"][:2]
        if len(writes) != 2 or any(w[4] != IGNORED_STATUS for w in writes):
            self.fail("%s: the writes during the scan answered %s, expected status 0 twice" % (
                label, [w[4] for w in writes]))
        count = item["count"] - 1
        self.expect_read(label, after, SCAN_STATUS, 0xFFFF00FF, 1 | count << 16, "0x00006 during the scan")
        self.expect_read(label, after, SCAN_CONTROL, 0x1F01, item["g"] << 8 | 1,
                         "0x00005 after the ignored request")
        target = item["pre_targets"][ignored["pair"]]
        self.expect_read(label, after, delay_register(ignored["pair"]), 0x7F0000, target << 16,
                         "pair %d target after the ignored write" % ignored["pair"])

    # resets
    def first_access(self, item, entries, release):
        found = [a for a in accesses(entries) if a[1] >= release]
        if not found:
            raise Failure("no access answered after the reset")
        if found[0][1] - release > FIRST_ACCESS_CYCLES:
            self.fail("%s: the access in the first cycle after the reset was answered %d cycles later" % (
                item["label"], found[0][1] - release))
        return found[0]

    def check_steps(self, label, moves, release, targets):
        """Each pair steps from 21 to its target, 8 cycles a step, and no further."""
        last = release
        for pair in range(4):
            target = targets[pair]
            path = list(range(22, target + 1)) if target >= 21 else list(range(20, target - 1, -1))
            own = moves[pair]
            if [tap for _, tap in own] != path:
                self.fail("%s: pair %d stepped %s after the reset, expected 21 to %d" % (
                    label, pair, compress([tap for _, tap in own]) or "nowhere", target))
                continue
            if own:
                last = max(last, own[-1][0])
                if own[-1][0] - release > STEP_CYCLES * len(path) + TIME_TOLERANCE:
                    self.fail("%s: pair %d took %d cycles for %d steps" % (
                        label, pair, own[-1][0] - release, len(path)))
        return last

    def release_of(self, label):
        releases = [e for e in self.after(label) if e[0] == "X" and e[2][0] == "released"]
        if not releases:
            raise Failure("no reset release in the log")
        return releases[0][1]

    def check_abandon(self, item):
        label = item["label"]
        release = self.release_of(label)
        entries = self.after(label)
        first = self.first_access(item, entries, release)
        abandoned = 0x8 | item["count"] << 16
        if item["access"] == "read_status":
            if first[:1] + first[2:3] != ("R", SCAN_STATUS) or first[4] != 0 \
                    or first[3] & 0xFFFF00FF != abandoned:
                self.fail("%s: 0x00006 in the first cycle after the reset reads %08x status %d, "
                          "expected %08x" % (label, first[3], first[4], abandoned))
        elif first[0] != "W" or first[4] != 0:
            self.fail("%s: the write in the first cycle after the reset answered status %d" % (label, first[4]))
        if item["access"] == "scan":
            return
        targets = item["targets"]
        moves = moves_of([e for e in self.segment(label, item["read_label"]) if e[1] >= release - 1])
        last = self.check_steps(label, moves, release, targets)
        results = self.segment(item["read_label"])
        self.expect_read(label, results, SCAN_STATUS, 0xFFFF00FF, abandoned, "0x00006 after the reset")
        self.expect_read(label, results, SCAN_CONTROL, 0x1F01, item["g"] << 8, "0x00005 after the reset")
        for pair in range(4):
            self.expect_read(label, results, delay_register(pair), DELAY_MASK,
                             delay_value(targets[pair], targets[pair]), "pair %d delay after the reset" % pair)
        self.figures.append(dict(kind="abandon", label=label, how=item["how"], steps_cycles=last - release))

    def check_held(self, item):
        label = item["label"]
        release = self.release_of(label)
        entries = self.after(label)
        targets = item["targets"]
        if item["access"]:
            first = self.first_access(item, entries, release)
            if item["access"] == "read_delay":
                expected = delay_value(TARGET_CONFIG, targets[0])
                if first[0] != "R" or first[4] != 0 or first[3] & DELAY_MASK != expected:
                    self.fail("%s: pair 0 delay in the first cycle after the reset reads %08x, expected %08x" % (
                        label, first[3], expected))
            elif first[0] != "W" or first[4] != 0:
                self.fail("%s: the delay write in the first cycle after the reset answered status %d" % (
                    label, first[4]))
        moves = moves_of([e for e in self.segment(label, item["read_label"]) if e[1] >= release - 1])
        last = self.check_steps(label, moves, release, targets)
        rises = [e[1] - PLANT["lock_shift"] for e in entries
                 if e[0] == "L" and e[2][0] == "1" and e[1] >= release]
        if not rises:
            self.fail("%s: no lock after the reset" % label)
        elif rises[0] <= last:
            self.fail("%s: lock at cycle %d before the last step at %d" % (label, rises[0], last))
        elif rises[0] - last > RELOCK_AFTER_STEPS:
            self.fail("%s: lock %d cycles after the last step, limit %d" % (label, rises[0] - last,
                                                                          RELOCK_AFTER_STEPS))
        if rises:
            self.figures.append(dict(kind="held", label=label, how=item["how"],
                                     steps=max(abs(t - TARGET_CONFIG) for t in targets),
                                     steps_cycles=last - release, relock_cycles=rises[0] - release))
        results = self.segment(item["read_label"])
        for pair in range(4):
            self.expect_read(label, results, delay_register(pair), DELAY_MASK,
                             delay_value(targets[pair], targets[pair]), "pair %d delay after the steps" % pair)
        self.expect_read(label, results, SCAN_STATUS, 0xFFFF0001, item["count"] << 16,
                         "0x00006 after the reset")

    def run(self):
        for item in self.case.items:
            if item["label"] not in self.start:
                self.fail("%s: the log never reached this point" % item["label"])
                continue
            try:
                getattr(self, "check_" + item["kind"])(item)
            except Failure as error:
                self.fail("%s: %s" % (item["label"], error))


def check_log(case, path):
    entries = parse_log(path)
    checker = Checker(case, entries)
    fired = set()
    for kind, cycle, fields in entries:
        if kind == "E" and fields[0] in case.monitors:
            fired.add(fields[0])
        elif kind == "E":
            checker.fail("testbench at cycle %d: %s" % (cycle, " ".join(fields)))
    for monitor in sorted(case.monitors - fired):
        checker.fail("testbench monitor %s did not fire on its bad input" % monitor)
    checker.run()
    return checker.failures, checker.figures


# FIGURES
def figures(folder, names):
    """Tables of the centring errors, scan times and relock times of a run."""
    found = {}
    for name in names:
        path = os.path.join(folder, name, "figures.json")
        if not os.path.exists(path):
            print("FAIL unit_rx figures: %s has no figures" % name)
            return 1
        with open(path) as source:
            found[name] = json.load(source)

    print("centring error, bench eye centre to chosen centre")
    print("%-14s %-8s %4s %5s %4s %7s %7s %7s" % ("case", "scan", "pair", "tap", "rule", "centre", "taps", "ps"))
    worst = {}
    for name, items in found.items():
        for item in items:
            if item["kind"] != "centre":
                continue
            print("%-14s %-8s %4d %5d %4s %7d %7.2f %7d" % (
                name, item["label"], item["pair"], item["tap_ps"], "one" if item["rule"] else "run",
                item["centre"], item["error_taps"], item["error_ps"]))
            key = (item["tap_ps"], item["rule"])
            worst[key] = max(worst.get(key, 0), abs(item["error_ps"]))
    for (tap_ps, rule), value in sorted(worst.items()):
        print("largest error at %d ps, %s rule: %d ps" % (tap_ps, "one-transition" if rule else "bounded", value))

    print("scan times in clk_rx cycles (table: whole scan at most, descent of 127)")
    print("%-14s %-8s %3s %7s %8s %8s %8s %8s %9s" % (
        "case", "scan", "G", "descent", "sweeps", "8d+256J", "whole", "table", "whole us"))
    for name, items in found.items():
        for item in items:
            if item["kind"] == "time":
                print("%-14s %-8s %3d %7d %8d %8d %8d %8d %9.1f" % (
                    name, item["label"], item["g"], item["descent"], item["sweeps"], item["expected_sweeps"],
                    item["whole"], item["table"], item["whole"] * CLK_RX_NS / 1000))
    relocks = [item["cycles"] for items in found.values() for item in items if item["kind"] == "relock"]
    if relocks:
        print("lock after the last step of a scan: %d to %d cycles over %d scans" % (
            min(relocks), max(relocks), len(relocks)))
    for name, items in found.items():
        for item in items:
            if item["kind"] == "held":
                print("%s %s by %s: %d steps in %d cycles, lock %d cycles (%.2f us) after the release" % (
                    name, item["label"], item["how"], item["steps"], item["steps_cycles"],
                    item["relock_cycles"], item["relock_cycles"] * CLK_RX_NS / 1000))
    return 0


# CHECKER SELF-TEST
def constants(**values):
    return lambda case, module: [setattr(module, key, value) for key, value in values.items()]


def plant(**values):
    return lambda case, module: module.PLANT.update(values)


def scan_item(index=0, **changes):
    def apply(case, module):
        item = [i for i in case.items if i["kind"] == "scan"][index]
        for key, value in changes.items():
            if callable(value):
                value(item)
            else:
                item[key] = value
    return apply


def item_of(kind, index=0, change=None):
    def apply(case, module):
        change([i for i in case.items if i["kind"] == kind][index])
    return apply


def pair_change(pair, key, delta):
    def apply(item):
        item["pairs"][pair][key] += delta
    return apply


def shifted_expectation(pair, taps):
    def apply(item):
        entry = item["pairs"][pair]
        entry["skew"] -= taps * item["tap_ps"]
        entry["classes"] = "".join(tap_class(entry["skew"], item["tap_ps"], 300, tap) for tap in range(TAPS))
    return apply


def rule_bit_cleared(case, module):
    original = module.centre_rule

    def cleared(passes):
        found = original(passes)
        return found[:4] + (False,)
    module.centre_rule = cleared


def no_moves_on_targets(case, module):
    targets = [i for i in case.items if i["kind"] == "reads" and i["label"].startswith("targets")][0]
    [i for i in case.items if i["kind"] == "no_moves"][0]["label"] = targets["label"]


def write_status(case, module):
    item = [i for i in case.items if i["kind"] == "reads" and i.get("writes")][0]
    item["writes"] = [(address, 1) for address, _ in item["writes"]]


def remembered(address):
    return item_of("remember", 0, lambda item: item.update(addresses=[address]))


MUTATIONS = [
    ("bounded centre within 0 taps", "eyes25", constants(BOUNDED_ERROR_TAPS=0), "taps from the eye centre"),
    ("one-transition centre within 150 ps", "eyes20", constants(ONE_TRANSITION_ERROR_PS=150),
     "ps from the eye centre"),
    ("bench's eye of pair 0 3 taps off", "eyes25", scan_item(0, pairs=shifted_expectation(0, 3)),
     "pass map differs"),
    ("outcome 0 expected for a 14-tap eye", "margin25", scan_item(0, pairs=pair_change(1, "outcome", -3)),
     "outcome 3, expected 0"),
    ("step of 41 taps in the rule", "eyes25", constants(STEP_TAPS=41), "the rule on the pair's own map"),
    ("margin of 6 taps in the rule", "margin25", constants(MARGIN_TAPS=6), "the rule on the pair's own map"),
    ("rule bit never set", "eyes25", rule_bit_cleared, "rule bit"),
    ("failed pair 0 expected", "margin25", scan_item(0, failed=0xB), "0x00006 reads"),
    ("disturbed bit not expected", "frameup", scan_item(0, scan_kind="clean"), "0x00006 reads"),
    ("scans done one more", "glimits", scan_item(1, count=3), "0x00006 reads"),
    ("G of 17 for a scan at 18", "glimits", scan_item(0, g=17), "judged taps in"),
    ("G of 17: tap 127 judged twice", "glimits", scan_item(0, g=17), "at tap 127"),
    ("G of 13: first up step", "glimits", scan_item(0, g=13), "first up step"),
    ("descent from one tap higher", "eyes25", scan_item(0, pre_applied=[80, 35, 98, 91]), "made"),
    ("sweeps end within -1 cycle", "eyes25", constants(TIME_TOLERANCE=-1), "sweeps ended"),
    ("result phase of -100 cycles", "eyes25", constants(RESULT_CYCLES=-100), "first step after the sweeps"),
    ("whole scan 600 cycles shorter", "eyes25", constants(RESULT_CYCLES=-600), "the scan took"),
    ("steps every 4 cycles", "eyes25", constants(STEP_CYCLES=4), "end tap every"),
    ("accepted pair ends one tap higher", "eyes25", scan_item(0, pairs=pair_change(0, "final", 1)),
     "pair 0 delay reads"),
    ("done 200 cycles earlier", "eyes25", plant(done_shift=-200), "after done"),
    ("done 3000 cycles later", "eyes30", plant(done_shift=3000), "during the scan"),
    ("pair 3 swept a cycle late", "eyes25", plant(sweep_offset=1), "swept in other cycles"),
    ("request 1000 cycles earlier", "framerequest", plant(request_shift=-1000), "still in lock"),
    ("lock after the steps within 0 cycles", "eyes25", constants(RELOCK_AFTER_STEPS=0),
     "cycles after the last step"),
    ("lock 2000 cycles earlier", "eyes25", plant(lock_shift=2000), "before the last step"),
    ("relock expected without eyes", "widerthanui", scan_item(0, relock=True), "no lock after the scan"),
    ("offset 0x00024 as undecoded", "eyes25", constants(UNDECODED_WORD=4), "expected 2"),
    ("result word with one field", "eyes25", constants(RESULT_FIELDS=0x03000000), "outside its fields"),
    ("frame under way expected", "eyes25", scan_item(0, aborts_frame=True), "not closed with ABORT"),
    ("aborted frames not remembered", "framerequest", remembered(LOCK_LOSSES), "0x00011 aborted frames"),
    ("lock losses not remembered", "framerequest", remembered(ABORTED), "0x00014 lock losses"),
    ("FIFO entries from the request on", "framerequest",
     lambda case, module: [constants(FIFO_LATENCY=0)(case, module),
                           scan_item(0, aborts_frame=False)(case, module)], "written at cycle"),
    ("frame window to the end of the log", "frameup", constants(FRAME_MARK="none"), "was accepted"),
    ("frame expected to close with START", "eyes25", constants(KIND_END=1), "frame closed with kind"),
    ("ignored writes answer 1", "ignored", constants(IGNORED_STATUS=1), "the writes during the scan"),
    ("scan count during the scan", "ignored", scan_item(0, count=2), "0x00006 during the scan"),
    ("G of the ignored request", "ignored", scan_item(0, ignored=dict(g=5, pair=1, target=99), g=5),
     "after the ignored request"),
    ("target before the scan one higher", "ignored", scan_item(
        0, pre_targets=lambda item: item["pre_targets"].__setitem__(1, item["pre_targets"][1] + 1)),
     "after the ignored write"),
    ("abandoned scan counted", "abandon", item_of("abandon", 0, lambda item: item.update(count=1)),
     "in the first cycle after the reset reads"),
    ("abandoned scan's pair 1 target", "abandon",
     item_of("abandon", 0, lambda item: item["targets"].__setitem__(1, item["targets"][1] + 1)),
     "stepped"),
    ("G not kept through the reset", "abandon", item_of("abandon", 0, lambda item: item.update(g=5)),
     "0x00005 after the reset"),
    ("first access answered within -1 cycle", "abandon", constants(FIRST_ACCESS_CYCLES=-1), "cycles later"),
    ("applied tap 22 after LOADN", "held", constants(TARGET_CONFIG=22), "in the first cycle after the reset"),
    ("held target of pair 2 at 126", "held",
     item_of("held", 0, lambda item: item["targets"].__setitem__(2, 126)), "stepped"),
    ("held steps every 4 cycles", "held", constants(STEP_CYCLES=4), "cycles for"),
    ("held lock 2000 cycles earlier", "held", plant(lock_shift=2000), "before the last step"),
    ("scan count after a held reset", "held", item_of("held", 0, lambda item: item.update(count=1)),
     "0x00006 after the reset"),
    ("G of 15 at configuration", "eyes25",
     item_of("reads", 0, lambda item: item["reads"].__setitem__(0, (SCAN_CONTROL, 0x1F01, 15 << 8))),
     "register 00005 reads"),
    ("delay writes answer 1", "eyes25", write_status, "answered"),
    ("G write without a scan over the target steps", "randompair", no_moves_on_targets, "moved a pair"),
    ("bench's eye 2 taps off in the lock map", "lockmap25",
     lambda case, module: [item.update(expect=case.items[index + 2]["expect"])
                           for index, item in enumerate(case.items[:-2]) if item["kind"] == "probe"
                           and case.items[index + 2]["kind"] == "probe"], "the bench's eye model expects"),
]


def self_test(folder):
    module = sys.modules[__name__]
    cases = {case.name: case for case in all_cases()}
    missed = 0

    # log reading
    logs = {}
    for name in set(m[1] for m in MUTATIONS):
        logs[name] = os.path.join(folder, name, "log.txt")
        if not os.path.exists(logs[name]):
            print("FAIL unit_rx self-test: no log of %s" % name)
            return 1
    broken = os.path.join(folder, "broken-log.txt")
    lines = open(logs["eyes25"]).read().splitlines()
    for text, bad, pattern in (("an unparsed line", lines[:5] + ["Q 12 x"] + lines[5:], "unparsed"),
                               ("a log cut short", lines[:len(lines) // 2], "no DONE line")):
        with open(broken, "w") as out:
            out.write("\n".join(bad) + "\n")
        try:
            check_log(cases["eyes25"], broken)
            print("MISSED %s" % text)
            missed += 1
        except Failure as error:
            if pattern in str(error):
                print("caught %s: %s" % (text, error))
            else:
                print("MISSED %s (%s)" % (text, error))
                missed += 1

    baseline = {}
    for name in logs:
        baseline[name] = set(check_log(cases[name], logs[name])[0])
    for text, name, mutate, pattern in MUTATIONS:
        saved = {key: getattr(module, key) for key in dir(module) if key.isupper() or key == "centre_rule"}
        saved_plant = dict(PLANT)
        case = copy.deepcopy(cases[name])
        try:
            mutate(case, module)
            failures = check_log(case, logs[name])[0]
        except Failure as error:
            failures = [str(error)]
        finally:
            for key, value in saved.items():
                setattr(module, key, value)
            PLANT.clear()
            PLANT.update(saved_plant)
        new = [f for f in failures if f not in baseline[name] and pattern in f]
        if new:
            print("caught %s (%s): %s" % (text, name, new[0]))
        else:
            print("MISSED %s (%s): no new error with %r" % (text, name, pattern))
            missed += 1
    if missed:
        print("FAIL unit_rx self-test: %d planted expectations not caught" % missed)
        return 1
    print("PASS unit_rx self-test: %d planted expectations caught" % (len(MUTATIONS) + 2))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("out")
    sub.add_parser("list")
    fig = sub.add_parser("figures")
    fig.add_argument("folder")
    fig.add_argument("names", nargs="+")
    test = sub.add_parser("self-test")
    test.add_argument("folder")
    chk = sub.add_parser("check")
    chk.add_argument("folder")
    args = parser.parse_args()

    if args.command == "figures":
        return figures(args.folder, args.names)
    if args.command == "self-test":
        return self_test(args.folder)
    cases = {case.name: case for case in all_cases()}
    if args.command == "list":
        print(" ".join(cases))
        return 0
    if args.command == "gen":
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "frame.hex"), "w") as out:
            out.write("\n".join("%04x" % w for w in frame_words(1)) + "\n")
        for case in cases.values():
            folder = os.path.join(args.out, case.name)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "script.txt"), "w") as out:
                out.write(case.script())
            with open(os.path.join(folder, "plusargs"), "w") as out:
                out.write(" ".join(case.plusargs()) + "\n")
        return 0
    failed = 0
    for name, case in cases.items():
        folder = os.path.join(args.folder, name)
        os.makedirs(folder, exist_ok=True)
        lines = []
        try:
            failures, found = check_log(case, os.path.join(folder, "log.txt"))
            with open(os.path.join(folder, "figures.json"), "w") as out:
                json.dump(found, out, indent=1)
            lines += ["ERROR %s %s" % (name, failure) for failure in failures]
            if failures:
                lines.append("FAIL unit_rx %s: %d errors" % (name, len(failures)))
            else:
                lines.append("PASS unit_rx %s" % name)
        except (Failure, OSError) as error:
            lines.append("FAIL unit_rx %s: %s" % (name, error))
        with open(os.path.join(folder, "check.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        if not lines[-1].startswith("PASS"):
            failed += 1
            print("\n".join(lines[:8] + (lines[-1:] if len(lines) > 8 else [])))
        else:
            print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
