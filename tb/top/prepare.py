#!/usr/bin/env python3
"""Write the vectors, host frames, script and expectations of one top-level testbench case."""

import argparse
import json
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vectors as writer                                              # noqa: E402
from flash_case import FlashSteps                                    # noqa: E402
from wrasse import host, link                                        # noqa: E402
from wrasse.link import crc32_bytes                                  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top" / "cases.json"
LINKS = ("a", "b")
DOMAINS = {"clk_dp": 0, "clk_upd": 1, "clk_rx_a": 2, "clk_rx_b": 3, "clk_tx": 4}
CUT_BEFORE_SOF = 256           # idle words kept in front of every nominal SOF
WORD_NS = 1000.0 / 120.0
RELOCK_CYCLES = 12000          # 100 us at 120 MHz
UPDATE_BUDGET = 18000
EARLY_DROP_WORDS = 1 + link.HEADER_WORDS + 2 * link.BLOCK_WORDS

UDP_CHECKSUM = 14 + 20 + 6    # offset of the UDP checksum in a request frame
SILENT_US = 100                # wait for the response that a dropped request must not get

OP_END, OP_SEND, OP_EXPECT, OP_START, OP_WAIT_WORD, OP_WAIT_NS, OP_CLOCK, OP_WAIT_DONE, \
    OP_WAIT_PHY, OP_CORRUPT, OP_HOOK, OP_SILENT, OP_WAIT_BASIS, OP_LATER = range(14)
HOOK_ACCESS = 1                # the other hooks are named by number in cases.json


# VECTORS
def run_vectors(case, out):
    """Run the vector writer with the faults and update outcomes of the case."""
    arguments = ["--out", str(out), "--tones", str(case["tones"]), "--users", case["users"],
                 "--occasions", str(case["occasions"])] + case.get("vectors", [])
    users = [int(u) for u in case["users"].split(",")]
    for action in case.get("actions", []):
        symbol = action["symbol"]
        owner = f"{symbol}:{users[symbol % len(users)]}"
        if action.get("reinit_next"):
            # A clk_dp reset in the fold loses it, and the unit restarts the
            # user at its next symbol without a host write.
            arguments += ["--lost", owner]
        if action.get("skips_update"):
            arguments += ["--skip", owner]
        if action.get("abandons_update"):
            arguments += ["--abandon", owner]
        if action["kind"] == "reinit":
            # Written during the user's symbol, the reinitialization takes
            # effect at the user's next symbol, where the vector writer puts it.
            following = symbol + len(users)
            if following >= len(users) * case["occasions"]:
                raise SystemExit(f"a reinitialization in symbol {symbol} needs a later symbol "
                                 f"of user {users[symbol % len(users)]}")
            arguments += ["--reinit", f"{following}:{users[symbol % len(users)]}"]
        if action["kind"] in ("soft_reset", "pulse_reset", "clock_stop") and action.get("drops"):
            # A lock loss of length 0 changes no word and marks the symbol as
            # dropped from that word on, which is what the reset or the clock
            # loss does to it.
            arguments += ["--lock-loss", f"{action['symbol']}:{action['drops']}:0:"
                                         f"{action['word']}:0"]
        if action["kind"] == "hook" and action.get("drops"):
            # A start held past the merge's limit drops the symbol before its
            # first sample.
            arguments += ["--lock-loss", f"{action['symbol']}:{action['drops']}:0:0:0"]
    step = case.get("power_step")
    if step:
        arguments += ["--power-step", f"{step['user']}:{step['occasion']}:{step['db']}"]
    for user, level in case.get("levels", {}).items():
        arguments += ["--level", f"{user}:{level}"]
    for user, amplitude in case.get("flat", {}).items():
        arguments += ["--flat", f"{user}:{amplitude}"]
    command = [sys.executable, str(ROOT / "model" / "vectors.py")] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit(f"vector writer failed: {' '.join(arguments)}")
    return arguments


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def is_idle(words, first, last):
    """True when words[first:last] continue the 4-word training cycle."""
    if first < 0 or last > len(words):
        return False
    try:
        phase = link.TRAINING.index(words[first])
    except ValueError:
        return False
    return all(words[i] == link.TRAINING[(phase + i - first) % 4] for i in range(first, last))


# IDLE CUT
def cut_idle(streams, scenario, period):
    """Remove idle words in front of every nominal SOF so frames start period words apart."""
    spacing = scenario["spacing"]
    cut = spacing - period
    if cut == 0:
        return streams, lambda position: position, 0
    if cut < 0 or cut % 4:
        raise SystemExit("the bench period must be a multiple of 4 up to the spacing")
    starts = [scenario["lead_words"] + k * spacing - CUT_BEFORE_SOF - cut
              for k in range(1, scenario["symbols"])]
    for words in streams:
        for start in starts:
            if not is_idle(words, start - 8, start + cut + 8):
                raise SystemExit(f"cannot cut idle at word {start}: frame or garbage there")
    result = []
    for words in streams:
        pieces, position = [], 0
        for start in starts:
            pieces.append(words[position:start])
            position = start + cut
        pieces.append(words[position:])
        result.append([w for piece in pieces for w in piece])

    def moved(position):
        return position - cut * sum(1 for start in starts if start + cut <= position)
    return result, moved, cut


# COUNTERS
def counter_rules(case, scenario, relevant, model):
    """Expected value rules of the counters, from the scenario and the case's actions."""
    records = scenario["records"]
    markers = {(a["symbol"], a["drops"]) for a in case.get("actions", []) if a.get("drops")}

    def faults(kind, side=None):
        found = []
        for record in records:
            for fault in record["faults"]:
                if fault["kind"] != kind or (side and fault.get("link") != side):
                    continue
                if kind == "lock_loss" and (record["index"], fault["link"]) in markers:
                    continue
                found.append((record, fault))
        return found

    outcome = {o: sum(r["outcome"] == o for r in records)
               for o in ("accepted", "aborted", "dropped", "none")}
    # garbage from before the SOF hides the start of that half, so the other
    # half is unpaired rather than dropped
    hidden = sum(1 for _, f in faults("lock_loss") if f["word"] <= 0)
    outcome["dropped"] -= hidden
    early = {s: sum(1 for _, f in faults("early", s) if f["spacing"] < link.RECEIVER_SPACING)
             for s in LINKS}
    missing = {s: len(faults("missing", s)) for s in LINKS}
    unpaired = sum(early.values()) + sum(missing.values()) + hidden
    rules = {
        0x000000: ("identity", {"eq": 0x57535253}),
        0x000001: ("version", {"eq": 0x00010000}),
        0x000003: ("status", {"mask": 0x1FF, "eq": 0x00F}),
        0x000014: ("requests with a bad UDP checksum", None),
        0x100011: ("symbols dropped", {"eq": outcome["aborted"] + outcome["dropped"]}),
        0x100012: ("halves without partner", {"eq": unpaired}),
        0x100013: ("symbols stalled", {"eq": 0}),
        0x100018: ("basis frames dropped", {"eq": 0}),
        0x100019: ("soundings under 500 us", None),
        0x10001A: ("frame-sync pulses", None),
        0x10001B: ("symbols of a disabled user", {"eq": 0}),
        0x10001C: ("symbols cut at a transmit FIFO", None),
        0x200012: ("last update cycles", {"le": UPDATE_BUDGET}),
        0x200013: ("largest update cycles", {"le": UPDATE_BUDGET}),
        0x500011: ("link a frames closed with ABT", {"abt_frames": "a"}),
        0x500012: ("transmit underruns", {"eq": 0}),
        0x500111: ("link b frames closed with ABT", {"abt_frames": "b"}),
        0x500112: ("link b transmit underruns", {"eq": 0}),
    }
    for side, base in (("a", 0x300000), ("b", 0x400000)):
        errors = len(faults("crc_error", side)) + len(faults("bit_error", side))
        aborts = len(faults("abort", side))
        losses = len(faults("lock_loss", side)) + sum(
            1 for a in case.get("actions", []) if a["kind"] == "corrupt" and a["link"] == side)
        sent = sum(1 for r in records if r["sof"][LINKS.index(side)] is not None)
        failed = errors + aborts + losses
        rules[base + 0x00000] = (f"link {side} status", {"mask": 1, "eq": 1})
        rules[base + 0x00010] = (f"link {side} frames passed",
                                 {"eq": sent - failed - early[side]})
        rules[base + 0x00011] = (f"link {side} frames aborted", {"eq": failed})
        rules[base + 0x00012] = (f"link {side} CRC failures", {"eq": errors})
        rules[base + 0x00013] = (f"link {side} frames too early", {"eq": early[side]})
        rules[base + 0x00014] = (f"link {side} lock losses", {"eq": losses})
        rules[base + 0x00015] = (f"link {side} relock cycles",
                                 {"le": RELOCK_CYCLES} if losses else None)
    # Whether a clk_dp reset meets a symbol frame under way depends on timing,
    # and such a frame counts as an underrun, so the case gives the count.
    if any(a.get("domain") == "clk_dp" and a.get("cuts_output") for a in case.get("actions", [])):
        rules[0x500012] = ("transmit underruns", None)
        rules[0x500112] = ("link b transmit underruns", None)
    rules.update(model)
    for address, value in case.get("counters", {}).items():
        name = rules.get(int(address, 0), (address, None))[0]
        rules[int(address, 0)] = (name, value)
    return {address: rule for address, rule in rules.items() if address in relevant}


def user_rules(scenario, user):
    """Per-user block and residual registers. The model gives the occasions,
    commits, skips, valid bit, exponent, largest mantissa and the figures of
    the last trailer, which no domain reset clears."""
    base = host.REG_USER + 8 * user
    rules = {
        base + 0: (f"user {user} config", {"mask": 0xFF01, "eq": 1 | scenario["warmup"] << 8}),
        base + 2: (f"user {user} symbols dropped", None),
        base + 5: (f"user {user} last symbol", None),
    }
    addresses = [base + offset for offset in (1, 3, 4, 6, 7)]
    addresses += [writer.REG_RESIDUAL + 4 * user + j for j in range(4)]
    for address in addresses:
        name, rule = scenario["counters"][f"{address:#08x}"]
        rules[address] = (name, rule)
    return rules


def residual_after(scenario, user, symbol):
    """Candidate figures in a user's residual registers after a symbol index."""
    mine = [r for r in scenario["records"] if r["user"] == user and r["index"] <= symbol]
    return mine[-1]["figures_after"] if mine else [[0, 0]]


def model_counters(case, scenario, relevant):
    """Stream and update counters from the model, where every reset of their
    domain in the case is one the model knows of."""
    rules = {int(a, 0): tuple(r) for a, r in scenario["counters"].items()
             if int(a, 0) < host.REG_USER}
    resets = {d: [a for a in case.get("actions", [])
                  if a["kind"] in ("soft_reset", "pulse_reset") and a["domain"] == d]
              for d in ("clk_dp", "clk_upd")}
    if all(a.get("reinit_next") for a in resets["clk_dp"]):
        relevant |= {0x100010, 0x100014, 0x100015, 0x100016, 0x100017}
    else:
        rules = {a: r for a, r in rules.items() if a >> 20 != 0x1}
    # A skip at a held crossing resets clk_upd too, which the model cannot
    # tell from a skip at a busy engine, so updates done count from there.
    if resets["clk_upd"]:
        last = max(a["symbol"] for a in resets["clk_upd"])
        done = sum(r["counts"].get("0x200010", 0) for r in scenario["records"][last + 1:])
        rules[0x200010] = ("updates done", {"eq": done})
        relevant.add(0x200010)
    return rules


def committed_basis(vectors, scenario, symbol):
    """Words 0 to 127 of 0x108000 + 128u after the last commit up to a symbol."""
    halves = []
    for side in LINKS:
        frames = [f for f in scenario["expected"][side]["bases"] if f["index"] <= symbol
                  and f["user"] == scenario["records"][symbol]["user"]]
        if not frames:
            raise SystemExit(f"no basis committed for the user of symbol {symbol}")
        stream = read_words(vectors / f"link_{side}_bases.hex")
        start = frames[-1]["offset"] + 1 + link.HEADER_WORDS + 4
        halves.append(stream[start:start + 128])
    words = []
    for vector in range(4):
        for antenna in range(32):
            half = halves[antenna // 16]
            at = 2 * (16 * vector + antenna % 16)
            words.append(half[at] << 16 | half[at + 1])
    return words


# POWER-UP VALUES
# Registers after power-up with the links idle and no host write. A value
# that the interface leaves open, or that the case's own requests move, has
# no rule.
POWER_UP_GLOBAL = {
    0x000000: ("identity", {"eq": 0x57535253}),
    0x000001: ("version", {"eq": 0x00010000}),
    0x000002: ("soft resets", {"eq": 0}),
    0x000003: ("status", {"mask": 0x1FF, "eq": 0x00F}),
    0x000004: ("MDIO command", None),
    0x000005: ("MDIO result", None),
    0x000006: ("PHY reset", {"mask": 1, "eq": 0}),
    0x000007: ("soft reset pulses", {"eq": 0}),
    0x000010: ("host frames with good FCS", None),
    0x000011: ("host frames dropped", {"eq": 0}),
    0x000012: ("responses sent", None),
    0x000013: ("responses with a nonzero status", {"eq": 0}),
    0x000014: ("requests with a bad UDP checksum", {"eq": 0}),
    0x000020: ("MAC address bits 47:32", {"eq": 0x0200}),
    0x000021: ("MAC address bits 31:0", {"eq": 0x57525353}),
    0x000022: ("IPv4 address", {"eq": 0xC0A80132}),
    0x000100: ("flash address", {"eq": 0}),
    0x000101: ("flash command", {"eq": 0}),
    # busy and recovering may still be set after the power-up reset
    0x000102: ("flash status", {"mask": 0xFFFFFBFE, "eq": 0}),
    0x000103: ("flash identification", {"eq": 0}),
    0x100000: ("stream control", {"eq": 0}),
    0x100001: ("lambda", {"eq": 98304}),
    0x100002: ("merge timeout", {"eq": 500}),
    0x200000: ("update engine status", {"eq": 0}),
    0x200010: ("updates done", {"eq": 0}),
    0x200011: ("degenerate columns replaced", {"eq": 0}),
    0x200012: ("last update cycles", None),
    0x200013: ("largest update cycles", {"eq": 0}),
}
POWER_UP_BURSTS = [(0x000000, 8), (0x000010, 5), (0x000020, 3), (0x000100, 4), (0x100000, 3),
                   (0x100010, 13), (0x200000, 1), (0x200010, 4), (0x300000, 7), (0x300010, 6),
                   (0x400000, 7), (0x400010, 6), (0x500010, 4), (0x500110, 4)]
POWER_UP_BURSTS += [(host.REG_USER + 128 * n, 128) for n in range(4)]
POWER_UP_BURSTS += [(writer.REG_RESIDUAL + 128 * n, 128) for n in range(2)]


def power_up_rules():
    rules = dict(POWER_UP_GLOBAL)
    for offset in range(13):
        rules[0x100010 + offset] = (f"stream counter {0x100010 + offset:#08x}", {"eq": 0})
    for side, base in host.RECEIVERS.items():
        rules[base] = (f"link {side} status", {"mask": 1, "eq": 1})
        for pair in range(host.PAIRS):
            rules[base + host.RX_DELAY + pair] = (f"link {side} pair {pair} delay",
                                                  {"eq": host.TAPS_AFTER_RESET * 0x10001})
        rules[base + host.RX_SCAN_CONTROL] = (f"link {side} scan control",
                                              {"eq": host.GROUPS_DEFAULT << 8})
        rules[base + host.RX_SCAN_STATUS] = (f"link {side} scan status", {"eq": 0})
        for offset in range(5):
            rules[base + 0x10 + offset] = (f"link {side} counter {base + 0x10 + offset:#08x}",
                                           {"eq": 0})
        rules[base + 0x15] = (f"link {side} relock cycles", None)
    for base in (0x500010, 0x500110):
        for offset in range(4):
            rules[base + offset] = (f"transmit counter {base + offset:#08x}", {"eq": 0})
    for user in range(64):
        base = host.REG_USER + 8 * user
        rules[base] = (f"user {user} config", {"eq": 0x00000100})
        for field, name in ((1, "accepted occasions"), (2, "symbols dropped"),
                            (3, "bases committed"), (4, "updates skipped"),
                            (5, "last symbol"), (6, "valid and exponent"),
                            (7, "largest mantissa")):
            rules[base + field] = (f"user {user} {name}", {"eq": 0})
        for j in range(4):
            rules[writer.REG_RESIDUAL + 4 * user + j] = (f"user {user} residual word {j}",
                                                         {"eq": 0})
    return rules


def power_up_reads(script):
    """Every register block read once after power-up, with its own rules."""
    rules = power_up_rules()
    reads = []
    for address, count in POWER_UP_BURSTS:
        number = script.next_sequence()
        script.request(host.read_request(number, address, count), number,
                       note=f"read {count} from {address:#08x} after power-up")
        reads.append({"sequence": number, "address": address, "count": count, "rules": {
            f"{a:#08x}": [f"{rules[a][0]} after power-up", rules[a][1]]
            for a in range(address, address + count) if rules[a][1] is not None}})
    return reads


# EYE SCAN
UI_PS = 1e6 / 480.0
TAP_PS = 25.0                  # DELAYF model without +delayf_tap_ps
BOUNDED_TOLERANCE_TAPS = 3
TRANSITION_TOLERANCE_PS = 240.0
SCAN_SLACK_NS = 3000           # register crossing and the link clock's ppm


def pass_map(skew_ps, window_ps, tap_ps):
    """Taps whose sampling point lies outside the edge window of every data
    transition. Data reach the pin skew_ps after the clock edge, and the
    DELAYF moves them later still, so the edge sits at phase 0 of
    (UI - tap delay - skew) modulo UI."""
    taps = 0
    for tap in range(host.TAPS):
        phase = (UI_PS - tap * tap_ps - skew_ps) % UI_PS
        if min(phase, UI_PS - phase) > window_ps / 2:
            taps |= 1 << tap
    return taps


def predicted_eyes(side, skews, window_ps, tap_ps):
    """Rule, centre and tolerance of each pair, from the skews of the case.
    A skew that puts an eye edge so close to the range ends or to the window
    that a tap or two would change the rule is refused."""
    eyes = []
    for pair, skew in enumerate(skews):
        chosen = host.choose_centre(pass_map(skew, window_ps, tap_ps))
        for window in (window_ps - 2 * tap_ps, window_ps + 2 * tap_ps):
            other = host.choose_centre(pass_map(skew, window, tap_ps))
            if (other.outcome, other.one_transition) != (chosen.outcome, chosen.one_transition):
                raise SystemExit(f"link {side} pair {pair} at {skew} ps: the rule changes within "
                                 f"two taps of the {window_ps} ps window")
        if chosen.outcome != host.ACCEPTED:
            raise SystemExit(f"link {side} pair {pair} at {skew} ps would fail the scan "
                             f"({host.OUTCOMES[chosen.outcome]})")
        first = (UI_PS / 2 - skew) % UI_PS
        centres = [(first + k * UI_PS) / tap_ps for k in range(2)
                   if first + k * UI_PS <= (host.TAPS - 1) * tap_ps]
        centre = min(centres, key=lambda c: abs(c - chosen.centre))
        tolerance = (TRANSITION_TOLERANCE_PS / tap_ps if chosen.one_transition
                     else BOUNDED_TOLERANCE_TAPS)
        eyes.append({"skew_ps": skew, "centre": round(centre, 3), "tolerance": tolerance,
                     "one_transition": chosen.one_transition,
                     "at_reset": bool(chosen.pass_map >> host.TAPS_AFTER_RESET & 1)})
    return eyes


def scan_prelude(script, step, checks, links):
    """Start a scan of each link named, read its results after the longest
    scan time, and check that the link locks only after it."""
    groups = step.get("groups", host.GROUPS_DEFAULT)
    script.op(OP_WAIT_NS, step.get("settle_ns", 20000), note="links train at the reset taps")
    for side in step["links"]:
        window = links.get(f"{side}_window_ps", links.get("window_ps"))
        if window is None or f"{side}_skew_ps" not in links:
            raise SystemExit(f"a scan case gives the skews and the edge window of link {side}")
        eyes = predicted_eyes(side, links[f"{side}_skew_ps"], window, links.get("tap_ps", TAP_PS))
        if all(eye["at_reset"] for eye in eyes):
            raise SystemExit(f"link {side}: {host.TAPS_AFTER_RESET} taps lie inside every eye, "
                             "so the link would lock without the scan")
        base = host.RECEIVERS[side] + host.RX_STATUS
        number = script.next_sequence()
        script.request(host.read_request(number, base, 1), number,
                       note=f"link {side} out of lock")
        checks["reads"].append(read_rule(number, base, f"link {side} lock before the scan",
                                         {"mask": 1, "eq": 0}))
        number = script.next_sequence()
        script.request(host.delay_read(number, side), number, note=f"link {side} taps")
        delays = host.RECEIVERS[side] + host.RX_DELAY
        checks["reads"].append({"sequence": number, "address": delays, "count": host.PAIRS,
                                "rules": {
            f"{delays + p:#08x}": [f"link {side} pair {p} delay before the scan",
                                   {"eq": host.TAPS_AFTER_RESET * 0x10001}]
            for p in range(host.PAIRS)}})
        checks["scans"].append({"link": side, "groups": groups, "eyes": eyes})

    # Both scans start back to back, so they run at once.
    started = checks["scans"][-len(step["links"]):]
    for scan in started:
        scan["start"] = script.next_sequence()
        script.send(host.scan_request(scan["start"], scan["link"], groups),
                    f"start the scan of link {scan['link']}")
    for scan in started:
        script.op(OP_EXPECT, scan["start"], 0, 200)
    wait = host.scan_cycles(groups) * 1000.0 / 120.0 + SCAN_SLACK_NS
    script.op(OP_WAIT_NS, int(wait), note="longest scan")

    for scan in started:
        side = scan["link"]
        scan["control"] = script.next_sequence()
        script.request(host.scan_status_read(scan["control"], side), scan["control"],
                       note=f"link {side} scan status")
        scan["delays"] = script.next_sequence()
        script.request(host.delay_read(scan["delays"], side), scan["delays"],
                       note=f"link {side} taps after the scan")
        scan["results"] = []
        for pair in range(host.PAIRS):
            number = script.next_sequence()
            script.request(host.result_read(number, side, pair), number,
                           note=f"link {side} pair {pair} scan result")
            scan["results"].append(number)
    script.op(OP_WAIT_NS, 5000, note="hunt")
    for scan in started:
        base = host.RECEIVERS[scan["link"]] + host.RX_STATUS
        number = script.next_sequence()
        script.request(host.read_request(number, base, 1), number,
                       note=f"link {scan['link']} in lock")
        checks["reads"].append(read_rule(number, base, f"link {scan['link']} lock after the scan",
                                         {"mask": 1, "eq": 1}))


def scan_reread(script, item, checks):
    """Scan status and taps of a link read again after an event."""
    side = item["link"]
    script.op(OP_WAIT_NS, item["scan_reread_ns"], note="relock")
    entry = {"link": side, "after": f"{item['kind']} at symbol {item['symbol']}"}
    entry["control"] = script.next_sequence()
    script.request(host.scan_status_read(entry["control"], side), entry["control"],
                   note=f"link {side} scan status again")
    entry["delays"] = script.next_sequence()
    script.request(host.delay_read(entry["delays"], side), entry["delays"],
                   note=f"link {side} taps again")
    checks["rereads"].append(entry)


# HOST FRAMES
def with_checksum(frame, value):
    """Request frame with its UDP checksum field replaced and the FCS redone."""
    body = bytearray(frame[:-4])
    body[UDP_CHECKSUM:UDP_CHECKSUM + 2] = struct.pack("!H", value)
    return bytes(body) + struct.pack("<I", crc32_bytes(bytes(body)))


def udp_checksum(frame):
    return struct.unpack("!H", frame[UDP_CHECKSUM:UDP_CHECKSUM + 2])[0]


# SCRIPT
class Script:
    def __init__(self):
        self.lines = []
        self.notes = []
        self.frames = bytearray()
        self.sequence = 1000

    def op(self, code, a=0, b=0, c=0, note=""):
        self.lines.append(f"{code} {a} {b} {c}")
        self.notes.append(f"{code} {a} {b} {c}" + (f"    # {note}" if note else ""))

    def add_frame(self, frame):
        offset = len(self.frames)
        self.frames += frame
        return offset, len(frame)

    def request(self, frame, sequence, status=0, timeout_us=200, note=""):
        offset, length = self.add_frame(frame)
        self.op(OP_SEND, offset, length, 0, note)
        self.op(OP_EXPECT, sequence, status, timeout_us)

    def next_sequence(self):
        self.sequence += 1
        return self.sequence

    def send(self, frame, note=""):
        offset, length = self.add_frame(frame)
        self.op(OP_SEND, offset, length, 0, note)


def read_rule(number, address, name, rule):
    return {"sequence": number, "address": address, "count": 1,
            "rules": {f"{address:#08x}": [name, rule]}}


def prelude_step(script, step, checks, case):
    """Host steps run before the setup writes, while the links still idle."""
    kind = step["kind"]
    if kind == "pulse_access":
        # The access is queued right behind the pulse write, so it meets the
        # crossing in hold and waits there for the release.
        domain = step["domain"]
        address = int(step["address"], 0)
        pulse, access = script.next_sequence(), script.next_sequence()
        script.op(OP_HOOK, HOOK_ACCESS, DOMAINS[domain], 0, f"watch the first access of {domain}")
        script.send(host.write_request(pulse, 0x000007, [1 << DOMAINS[domain]]),
                    f"reset pulse of {domain}")
        if step["access"] == "write":
            script.send(host.write_request(access, address, [step["data"]]),
                        f"write {address:#08x} during the pulse")
        else:
            script.send(host.read_request(access, address, 1), f"read {address:#08x} during the pulse")
        script.op(OP_EXPECT, pulse, 0, 200)
        script.op(OP_EXPECT, access, 0, 200)
        checks["accesses"].append({"sequence": access, "address": address, "domain": domain,
                                   "kind": step["access"]})
        if step["access"] == "read" and "expect" in step:
            checks["reads"].append(read_rule(access, address, f"{address:#08x} first read after "
                                             f"the {domain} pulse", {"eq": step["expect"]}))
        if "read_back" in step:
            number = script.next_sequence()
            script.request(host.read_request(number, address, 1), number,
                           note=f"read back {address:#08x}")
            checks["reads"].append(read_rule(number, address, f"{address:#08x} after the write",
                                             step["read_back"]))
    elif kind == "pulse_status":
        # 0x000007 reads the pulse bit while it runs and clears it after 8.19 us.
        domain = step["domain"]
        bit = 1 << DOMAINS[domain]
        pulse, during = script.next_sequence(), script.next_sequence()
        script.send(host.write_request(pulse, 0x000007, [bit]), f"reset pulse of {domain}")
        script.send(host.read_request(during, 0x000007, 1), "read the pulse register")
        script.op(OP_EXPECT, pulse, 0, 200)
        script.op(OP_EXPECT, during, 0, 200)
        script.op(OP_WAIT_NS, 12000)
        after = script.next_sequence()
        script.request(host.read_request(after, 0x000007, 1), after, note="pulse over")
        checks["reads"].append(read_rule(during, 0x000007, "pulse register while it runs",
                                         {"eq": bit}))
        checks["reads"].append(read_rule(after, 0x000007, "pulse register after it ends",
                                         {"eq": 0}))
    elif kind == "clock_access":
        # The clock stays away long enough for the supervision to put the
        # domain in reset, the request waits at the crossing, and the clock
        # returns well inside the 32.8 us time-out.
        side = LINKS.index(step["link"])
        domain = f"clk_rx_{step['link']}"
        address = int(step["address"], 0)
        script.op(OP_CLOCK, side, 0, 0, f"stop link {step['link']} clock")
        script.op(OP_WAIT_NS, step.get("stop_ns", 3000))
        status = script.next_sequence()
        bit = 1 << (4 + DOMAINS[domain])
        script.request(host.read_request(status, 0x000003, 1), status,
                       note=f"{domain} in reset")
        checks["reads"].append(read_rule(status, 0x000003, f"status with {domain} stopped",
                                         {"mask": bit, "eq": bit}))
        access = script.next_sequence()
        script.op(OP_HOOK, HOOK_ACCESS, DOMAINS[domain], 0, f"watch the first access of {domain}")
        if step.get("access") == "write":
            script.send(host.write_request(access, address, [step["data"]]),
                        f"write {address:#08x} with the clock stopped")
        else:
            script.send(host.read_request(access, address, 1),
                        f"read {address:#08x} with the clock stopped")
        script.op(OP_WAIT_NS, step.get("restart_ns", 10000))
        script.op(OP_CLOCK, side, 1, 0, f"restart link {step['link']} clock")
        script.op(OP_EXPECT, access, 0, 200)
        checks["accesses"].append({"sequence": access, "address": address, "domain": domain,
                                   "kind": step.get("access", "read")})
        if "expect" in step:
            checks["reads"].append(read_rule(access, address, f"{address:#08x} first read after "
                                             f"the {domain} clock returned",
                                             {"eq": step["expect"]}))
        if "read_back" in step:
            script.op(OP_WAIT_NS, 2000)
            number = script.next_sequence()
            script.request(host.read_request(number, address, 1), number,
                           note=f"read back {address:#08x}")
            checks["reads"].append(read_rule(number, address, f"{address:#08x} after the write",
                                             step["read_back"]))
    elif kind == "checksum":
        # A bad checksum is dropped unanswered and unstored, so a good request
        # with the same sequence number is served afresh. A dropped write
        # must leave its register alone, and a zero checksum means none.
        good, bad = script.next_sequence(), script.next_sequence()
        frame = host.read_request(good, 0x000000, 1)
        if udp_checksum(frame) == 0:
            raise SystemExit("host.py sent a request without a UDP checksum")
        script.request(frame, good, note="read with a good checksum")
        checks["reads"].append(read_rule(good, 0x000000, "identity, good checksum",
                                         {"eq": 0x57535253}))
        frame = host.read_request(bad, 0x000001, 1)
        script.send(with_checksum(frame, udp_checksum(frame) ^ 0x0101), "read, bad checksum")
        script.op(OP_SILENT, 0, 0, SILENT_US)
        script.request(frame, bad, note="the same read, good checksum")
        checks["reads"].append(read_rule(bad, 0x000001, "version after a dropped request",
                                         {"eq": 0x00010000}))
        write = script.next_sequence()
        frame = host.write_request(write, 0x100002, [123])
        script.send(with_checksum(frame, udp_checksum(frame) ^ 0x8000), "write, bad checksum")
        script.op(OP_SILENT, 0, 0, SILENT_US)
        none = script.next_sequence()
        script.request(with_checksum(host.read_request(none, 0x100002, 1), 0), none,
                       note="read without a checksum")
        checks["reads"].append(read_rule(none, 0x100002, "merge timeout after a dropped write",
                                         {"eq": 500}))
        checks["dropped_checksums"] += 2
    elif kind == "scan":
        scan_prelude(script, step, checks, case["links"])
    else:
        raise SystemExit(f"unknown prelude step {kind!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default=str(CASES))
    parser.add_argument("--start", type=int, help="run of the case's list of starts")
    args = parser.parse_args()

    cases = json.loads(Path(args.cases).read_text())
    if args.case not in cases:
        raise SystemExit(f"no case {args.case!r} in {args.cases}")
    case = cases[args.case]
    power_up = case.get("power_up")
    starts = case.get("starts", [])
    start = args.start or 0
    if (args.start is not None or starts) and not 0 <= start < len(starts):
        raise SystemExit(f"case {args.case} has {len(starts)} starts, not start {start}")
    out = Path(args.out)
    vectors = out / "vectors"
    arguments = run_vectors(case, vectors)
    scenario = json.loads((vectors / "scenario.json").read_text())
    tones = scenario["tones"]
    aims = case.get("aims", {})
    low, high = scenario["energy_range"] or (None, None)
    if scenario["clamped"] < aims.get("clamped", 0):
        raise SystemExit(f"the case aims at {aims['clamped']} projected symbols at E_res = 0, "
                         f"the model has {scenario['clamped']}")
    if "largest_energy" in aims and (high is None or high < aims["largest_energy"]):
        raise SystemExit(f"the case aims at E_h of {aims['largest_energy']} or more, the "
                         f"largest is {high}")
    if "smallest_energy" in aims and (low is None or low > aims["smallest_energy"]):
        raise SystemExit(f"the case aims at E_h of {aims['smallest_energy']} or less, the "
                         f"smallest is {low}")

    # LINK STREAMS
    period = case.get("period", scenario["spacing"])
    streams = [read_words(vectors / f"link_{s}_in.hex") for s in LINKS]
    streams, moved, cut = cut_idle(streams, scenario, period)
    for side, words in zip(LINKS, streams):
        (out / f"link_{side}_in.hex").write_text("".join(f"{w:04x}\n" for w in words))
    min_spacing = link.RECEIVER_SPACING - cut

    frame_words = link.symbol_frame_words(tones)
    outgoing_words = link.symbol_frame_words(tones, trailer=True)
    symbols = []
    marks = {s: [] for s in LINKS}
    for record in scenario["records"]:
        entry = {"index": record["index"], "user": record["user"], "symbol": record["symbol"],
                 "outcome": record["outcome"], "sof": [], "last_sample": []}
        for side in range(2):
            sof = record["sof"][side]
            entry["sof"].append(None if sof is None else moved(sof))
            last = None if sof is None else moved(sof) + frame_words - 4
            entry["last_sample"].append(last)
            if last is not None and record["outcome"] == "accepted":
                marks[LINKS[side]].append(last)
        symbols.append(entry)
    for side in LINKS:
        (out / f"marks_{side}.txt").write_text("".join(f"{m}\n" for m in sorted(marks[side])))

    # EXPECTED FRAMES
    may_cut = {a["symbol"] for a in case.get("actions", []) if a.get("cuts_output")}
    must_abort = {a["symbol"] for a in case.get("actions", []) if a.get("tx_cut")}
    # A transmitter that had not started a cut symbol does not send it, and a
    # clk_tx reset stops a frame under way without a trailer.
    unsent = {(a["symbol"], side) for a in case.get("actions", [])
              for side in a.get("unsent", "")}
    stopped = {a["symbol"] for a in case.get("actions", []) if a.get("stops_frame")}
    stopped_bases = {k for a in case.get("actions", []) for k in a.get("stops_basis", [])}
    lost_bases = {k for a in case.get("actions", []) for k in a.get("loses_bases", [])}
    gone_bases = {k for a in case.get("actions", []) for k in a.get("drops_bases", [])}
    expected = {}
    for side in LINKS:
        expected[side] = {"symbols": [], "bases": []}
        for frame in scenario["expected"][side]["symbols"]:
            # A symbol dropped in its first two blocks may be dropped before
            # the transmitter starts its frame, so no frame is as good as ABT.
            outcome = scenario["records"][frame["index"]]["outcome"]
            early_drop = outcome != "accepted" and frame["defined"] < EARLY_DROP_WORDS
            expected[side]["symbols"].append(dict(
                frame, outcome=outcome, optional=outcome == "dropped" or early_drop,
                warm_up=scenario["records"][frame["index"]].get("is_ls", False),
                may_cut=frame["index"] in may_cut, must_abort=frame["index"] in must_abort,
                absent=(frame["index"], side) in unsent, must_cut=frame["index"] in stopped))
        for frame in scenario["expected"][side]["bases"]:
            if frame["index"] not in gone_bases:
                expected[side]["bases"].append(dict(
                    frame, optional=frame["index"] in lost_bases,
                    must_cut=frame["index"] in stopped_bases))

    # The links stay idle after power-up.
    if power_up:
        symbols = []
        expected = {side: {"symbols": [], "bases": []} for side in LINKS}

    # HOST FRAMES AND SCRIPT
    script = Script()
    host_data = bytes(int(v, 16) for v in (vectors / "host_frames.hex").read_text().split())
    script.op(OP_WAIT_PHY, note="PHY out of reset")
    timed = []
    restore = []
    checks = {"accesses": [], "reads": [], "dropped_checksums": 0, "scans": [], "rereads": []}
    flash = FlashSteps(script, case["flash"]) if "flash" in case else None
    for entry in scenario["host"]:
        if entry["kind"] == "arp":
            frame = host_data[entry["offset"]:entry["offset"] + entry["length"]]
            offset, length = script.add_frame(frame)
            script.op(OP_SEND, offset, length, 0, "ARP request")
            script.op(OP_EXPECT, -1, -1, 200)
    for step in case.get("prelude", []):
        prelude_step(script, step, checks, case)
    for entry in scenario["host"] if not power_up else []:
        frame = host_data[entry["offset"]:entry["offset"] + entry["length"]]
        if entry["kind"] == "arp":
            continue
        elif entry["kind"] == "reinit":
            timed.append(entry)
        else:
            script.request(frame, entry["sequence"],
                           note=f"write {entry['address']:#08x}")
            if entry["address"] < host.REG_SEQUENCE:
                restore.append((frame, entry))
    if not power_up:
        script.op(OP_START, note="links leave idle")
    if "short_ns" in case:
        script.op(OP_WAIT_NS, case["short_ns"], note="short run")
        timed = []

    # timed actions, in the order of link A words
    reinits = {}
    for entry in timed:
        record = next(r for r in scenario["records"]
                      if any(f.get("host_frame") is not None and
                             scenario["host"][f["host_frame"]] is entry for f in r["faults"]))
        reinits[record["index"]] = entry
    actions = case.get("actions", []) if "short_ns" not in case else []
    events = []
    for action in actions:
        sof = symbols[action["symbol"]]["sof"][0]
        if sof is None:
            sof = symbols[action["symbol"]]["sof"][1]
        word = frame_words - 4 if action["word"] == "last" else action["word"]
        word += action.get("after_last", 0)
        if action["kind"] == "reinit":
            action = dict(action, host=reinits.pop(action["symbol"] + len(scenario["users"])))
        events.append((sof + word, action["kind"], action))
    for index, entry in reinits.items():
        sof = symbols[index]["sof"][0] or symbols[index]["sof"][1]
        events.append((sof - case.get("reinit_lead_words", 2400), "reinit", {"host": entry}))
    events.sort(key=lambda e: e[0])

    access_reads = []
    event_reads = []
    for position, kind, item in events:
        if kind == "mark":
            continue
        script.op(OP_WAIT_WORD, 0, position, 0, f"{kind} at link A word {position}")
        if kind == "reinit":
            entry = item["host"]
            frame = host_data[entry["offset"]:entry["offset"] + entry["length"]]
            script.request(frame, entry["sequence"], note="reinitialize a user")
        elif kind == "soft_reset":
            bit = 1 << DOMAINS[item["domain"]]
            number = script.next_sequence()
            script.request(host.write_request(number, 0x000002, [bit]), number,
                           note=f"hold {item['domain']} in reset")
            script.op(OP_WAIT_NS, item.get("hold_ns", 2000))
            # The access is queued right behind the release, so it reaches
            # the domain as soon as its crossing leaves hold.
            release = script.next_sequence()
            access = script.next_sequence()
            address = int(item["access"], 0)
            offset, length = script.add_frame(host.write_request(release, 0x000002, [0]))
            script.op(OP_SEND, offset, length, 0, f"release {item['domain']}")
            offset, length = script.add_frame(host.read_request(access, address, 1))
            script.op(OP_SEND, offset, length, 0, f"read {address:#08x} right after")
            script.op(OP_EXPECT, release, 0, 200)
            script.op(OP_EXPECT, access, 0, 200)
            access_reads.append({"sequence": access, "address": address,
                                 "domain": item["domain"]})
            if item["domain"] == "clk_dp":
                # Stream control, lambda and the user configs are registers
                # and come back at their reset values; the tables are memory.
                for frame, entry in restore:
                    script.request(frame, entry["sequence"],
                                   note=f"restore {entry['address']:#08x}")
        elif kind == "clock_stop":
            side = LINKS.index(item["link"])
            script.op(OP_CLOCK, side, 0, 0, f"stop link {item['link']} clock")
            script.op(OP_WAIT_NS, item["ns"])
            script.op(OP_CLOCK, side, 1, 0, f"restart link {item['link']} clock")
            if "access" in item:
                # Sent just after the clock returns, the read reaches the
                # crossing while the domain is still in its start-up reset,
                # waits there and lands in the first cycles after the release.
                # A read sent while the clock is stopped is cut with status 3
                # when the reset finally asserts.
                script.op(OP_WAIT_NS, 300)
                access = script.next_sequence()
                address = int(item["access"], 0)
                offset, length = script.add_frame(host.read_request(access, address, 1))
                script.op(OP_SEND, offset, length, 0, f"read {address:#08x} during start-up")
                script.op(OP_EXPECT, access, 0, 200)
                access_reads.append({"sequence": access, "address": address,
                                     "domain": f"clk_rx_{item['link']} clock"})
        elif kind == "flash_update":
            flash.update()
        elif kind == "corrupt":
            script.op(OP_CORRUPT, LINKS.index(item["link"]), item["pair"], item["ns"],
                      f"random bits on link {item['link']} pair {item['pair']}")
        elif kind == "hook":
            if item.get("next_basis"):
                script.op(OP_WAIT_BASIS, 0, 1, 0, "the next basis frame starts on link A")
            script.op(OP_HOOK, *item["hook"], note=item.get("note", "bench hook"))
            if "undo" in item:
                script.op(OP_LATER, item["ns"], note=f"{item['ns']} ns later")
                script.op(OP_HOOK, *item["undo"], note="bench hook undone")
        elif kind == "pulse_reset":
            # The timed soft reset holds the domain for 1,024 clk_eth cycles.
            number = script.next_sequence()
            script.request(host.write_request(number, 0x000007, [1 << DOMAINS[item["domain"]]]),
                           number, note=f"reset pulse of {item['domain']}")
            if item["domain"] == "clk_dp":
                script.op(OP_WAIT_NS, 10000)
                for frame, entry in restore:
                    script.request(frame, entry["sequence"],
                                   note=f"restore {entry['address']:#08x}")
        elif kind == "residual_read":
            # Residual registers of every user, against the figures the model
            # left after the symbol named.
            script.op(OP_WAIT_NS, item.get("read_ns", 0))
            for user in scenario["users"]:
                number = script.next_sequence()
                address = writer.REG_RESIDUAL + 4 * user
                script.request(host.read_request(number, address, 4), number,
                               note=f"read the residual registers of user {user}")
                figures = residual_after(scenario, user, item["of"])
                rules = writer.residual_rules(user, figures)
                event_reads.append({"sequence": number, "address": address, "count": 4,
                                    "rules": {f"{a:#08x}": [f"{name} after symbol {item['of']}",
                                                            rule]
                                              for a, (name, rule) in rules.items()},
                                    "figures": {"user": user, "of": item["of"],
                                                "candidates": figures}})
        elif kind == "basis_read":
            # The committed basis of the user, as the model left it after the
            # symbol named, in the register format of 0x108000.
            user = scenario["users"][item["basis_of"] % len(scenario["users"])]
            words = committed_basis(vectors, scenario, item["basis_of"])
            number = script.next_sequence()
            address = host.REG_BASIS + 128 * user
            script.request(host.read_request(number, address, 128), number,
                           note=f"read the committed basis of user {user}")
            event_reads.append({"sequence": number, "address": address, "count": 128, "rules": {
                f"{address + i:#08x}": [f"user {user} basis word {i}", {"eq": w}]
                for i, w in enumerate(words)}})
        for address, value in item.get("write", {}).items():
            number = script.next_sequence()
            script.request(host.write_request(number, int(address, 0), [value]), number,
                           note=f"write {address} at the {kind}")
        for address, rule in item.get("read_now", {}).items():
            number = script.next_sequence()
            script.request(host.read_request(number, int(address, 0), 1), number,
                           note=f"read {address} straight after the writes")
            event_reads.append({"sequence": number, "address": int(address, 0), "count": 1,
                                "rules": {address: [f"{address} straight after the writes",
                                                    rule]}})
        if "scan_reread_ns" in item:
            scan_reread(script, item, checks)
        if "read" in item:
            # registers read a while after the event, with their own rules
            script.op(OP_WAIT_NS, item.get("read_ns", 30000))
            for address, rule in item["read"].items():
                number = script.next_sequence()
                script.request(host.read_request(number, int(address, 0), 1), number,
                               note=f"read {address} after the {kind}")
                event_reads.append({"sequence": number, "address": int(address, 0), "count": 1,
                                    "rules": {address: [f"{address} after the {kind} at "
                                                        f"symbol {item.get('symbol')}", rule]}})

    if "short_ns" not in case and not power_up:
        script.op(OP_WAIT_DONE, note="both link streams sent")
        script.op(OP_WAIT_NS, case.get("settle_ns", int(period * WORD_NS)), note="last update")

    # counter reads
    reset_domains = {a["domain"] for a in case.get("actions", [])
                     if a["kind"] in ("soft_reset", "pulse_reset")}
    reset_domains |= {a["resets"] for a in case.get("actions", []) if "resets" in a}
    reset_domains |= {f"clk_rx_{a['link']}" for a in case.get("actions", [])
                      if a["kind"] == "clock_stop"}
    checked_domains = {0x0, 0x1, 0x2, 0x3, 0x4, 0x5} - {DOMAINS[d] + 1 for d in reset_domains}
    reads = [(0x000000, 4), (0x100010, 12), (0x200010, 4), (0x300000, 1), (0x300010, 6),
             (0x400000, 1), (0x400010, 6), (0x500010, 4), (0x500110, 4)]
    reads += [(host.REG_USER + 8 * u, 8) for u in scenario["users"]]
    reads += [(writer.REG_RESIDUAL + 4 * u, 4) for u in scenario["users"]]
    if checks["dropped_checksums"]:
        case.setdefault("counters", {})["0x000014"] = {"eq": checks["dropped_checksums"]}
    relevant = set()
    for address, count in reads:
        for n in range(count):
            if (address >> 20) in checked_domains:
                relevant.add(address + n)
    # The frames closed with ABT are counted from the pins after the last
    # clk_tx release, so they are compared whatever was reset.
    relevant |= {0x500011, 0x500111}
    # A value the case gives itself is compared whatever was reset.
    for text in case.get("counters", {}):
        address = int(text, 0)
        relevant.add(address)
        if not any(start <= address < start + count for start, count in reads):
            reads.append((address, 1))
    rules = counter_rules(case, scenario, relevant, model_counters(case, scenario, relevant))
    for user in scenario["users"]:
        rules.update(user_rules(scenario, user))
    if power_up:
        rules = {}
    read_list = []
    last = len(scenario["records"]) - 1
    if power_up:
        reads = []
        read_list += power_up_reads(script)
    for address, count in reads if "short_ns" not in case else []:
        number = script.next_sequence()
        script.request(host.read_request(number, address, count), number,
                       note=f"read {count} from {address:#08x}")
        read_list.append({"sequence": number, "address": address, "count": count})
        user = (address - writer.REG_RESIDUAL) // 4
        if address == writer.REG_RESIDUAL + 4 * user and user in scenario["users"]:
            read_list[-1]["figures"] = {"user": user, "of": last,
                                        "candidates": residual_after(scenario, user, last)}
    read_list += event_reads + checks["reads"]
    for entry in checks["scans"] + checks["rereads"]:
        base = host.RECEIVERS[entry["link"]]
        read_list.append({"sequence": entry["control"], "address": base + host.RX_SCAN_CONTROL,
                          "count": 2})
        read_list.append({"sequence": entry["delays"], "address": base + host.RX_DELAY,
                          "count": host.PAIRS})
        for pair, number in enumerate(entry.get("results", [])):
            read_list.append({"sequence": number, "address": host.result_address(entry["link"], pair),
                              "count": host.RESULT_WORDS})
    access_reads += checks["accesses"]
    # A clk_eth reset resets every domain, so it comes after the counter reads.
    if flash and "reset" in case["flash"]:
        flash.reset_in_program()
    script.op(OP_END)

    (out / "host.hex").write_text("".join(f"{b:02x}\n" for b in script.frames))
    (out / "standin_index.hex").write_text("".join(
        f"{f['offset']:08x}\n{f['length']:08x}\n" for f in scenario["expected"]["a"]["symbols"]))
    (out / "script.txt").write_text("\n".join(script.lines) + "\n")
    (out / "script_notes.txt").write_text("\n".join(script.notes) + "\n")

    # SETTINGS FOR THE RUN AND THE CHECKER
    links = case.get("links", {})
    plusargs = [f"+link_a_ppb={links.get('a_ppb', 80000)}",
                f"+link_a_drift_ppb={links.get('a_drift_ppb', 20000)}",
                f"+link_a_drift_us={links.get('a_drift_us', 1000)}",
                f"+link_b_ppb={links.get('b_ppb', -70000)}",
                f"+link_b_drift_ppb={links.get('b_drift_ppb', 0)}",
                f"+link_b_drift_us={links.get('b_drift_us', 1000)}",
                f"+frame_sync_ns={case.get('frame_sync_ns', 250000)}",
                f"+timeout_us={case.get('timeout_us', 20000)}"]
    for side in "ab":
        skews = links.get(f"{side}_skew_ps")
        if skews is not None:
            if len(skews) != 4 or any(not isinstance(v, int) or v < 0 for v in skews):
                sys.exit(f"{side}_skew_ps must list four skews of 0 ps or more")
            plusargs.append(f"+link_{side}_skew_ps=" + ",".join(str(v) for v in skews))
        if f"{side}_window_ps" in links:
            plusargs.append(f"+link_{side}_window_ps={links[f'{side}_window_ps']}")
    for key, plusarg in (("window_ps", "edge_window_ps"), ("seed", "edge_seed"),
                         ("tap_ps", "delayf_tap_ps")):
        if key in links:
            plusargs.append(f"+{plusarg}={links[key]}")
    # Verilator's start values of registers without an initializer
    if starts:
        plusargs += starts[start]
    if flash:
        (out / "flash_load.txt").write_text(flash.preload_lines())
        plusargs.append(f"+flash_load={(out / 'flash_load.txt').resolve()}")
    bench = {
        "case": args.case, "tones": tones, "period": period, "cut": cut,
        "min_spacing": min_spacing, "vector_arguments": arguments,
        "plusargs": plusargs, "symbols": symbols, "expected": expected,
        "reads": read_list, "rules": {f"{a:#08x}": r for a, r in sorted(rules.items())},
        "access_reads": access_reads,
        "first_accesses": len(checks["accesses"]),
        "returns": case.get("returns", {}),
        "fill_fifos": case.get("fill_fifos", {}),
        "frame_cycles": outgoing_words,
        "burst": case.get("burst"),
        "b_fifo_bound": case.get("b_fifo_bound"),
        "basis_at_reset": {a.get("domain", a.get("resets")): a["basis_at_reset"]
                           for a in case.get("actions", []) if "basis_at_reset" in a},
        "latency_limit_us": case.get("latency_limit_us", 20.0),
        # symbol indices whose fold a clk_dp reset loses
        "lost_folds": sorted(a["symbol"] for a in case.get("actions", [])
                             if a.get("reinit_next")),
        # The pairs carry zero words while clk_tx is in reset.
        "allow_stray": any(a.get("cuts_output") or "clk_tx" in (a.get("domain"), a.get("resets"))
                           for a in case.get("actions", []) + case.get("prelude", [])),
        "relock_limit_us": 100.0,
        "scans": checks["scans"],
        "rereads": checks["rereads"],
        "relock": case.get("relock", []),
        "host_sequences": [e["sequence"] for e in scenario["host"]
                           if e["kind"] != "arp" and not power_up],
        "flash": flash.bench() if flash else None,
    }
    (out / "bench.json").write_text(json.dumps(bench, indent=1) + "\n")
    print(f"{args.case}: {scenario['symbols']} symbols, period {period} words, "
          f"MIN_SPACING {min_spacing}, {len(script.lines)} script steps -> {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
