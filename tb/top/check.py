#!/usr/bin/env python3
"""Check one top-level testbench run: outgoing frames, latency, host responses, counters, FIFOs."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import flash_case                                                    # noqa: E402
from wrasse import host, link                                        # noqa: E402

LINKS = ("a", "b")
TRAINING = list(link.TRAINING)
ABORT_GROUP = [link.ABT] * 4
BASIS_ENTRIES = 62             # a basis frame is 67 entries, of which the fetch may hold some
PLANTS = ("symbol-word", "trailer-word", "basis-word", "missing-frame", "counter", "latency",
          "fifo-depth", "response", "residual-figures", "lost-trailer", "scan-centre",
          "scan-delay", "relock", "flash-verify", "flash-golden")
BODY_START = 1 + link.HEADER_WORDS


class Result:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)
        print("FAIL:", text)

    def note(self, text):
        self.notes.append(text)
        print(text)


# CAPTURE
def read_capture(path):
    """Segments of (word, time in ps); a realignment of the monitor starts a new one."""
    segments = [[]]
    for line in path.read_text().splitlines():
        first, second = line.split()
        if first == "realign":
            segments.append([])
        else:
            segments[-1].append((int(first, 16), int(second)))
    return segments


def parse_segment(pairs, side, frames, strays, blocks):
    words = [w for w, _ in pairs]
    count = len(words)
    position = 0
    while position < count:
        if words[position:position + 4] == TRAINING:
            position += 4
            continue
        if count - position < 4 and words[position:] == TRAINING[:count - position]:
            break
        if words[position] != link.SOF:
            strays.append((side, pairs[position][1], words[position]))
            position += 1
            continue
        start = position
        header = words[start + 1:start + 5]
        status = "cut"
        position = start + 5
        if len(header) == 4 and header[0] >> 12 in (link.TYPE_SYMBOL, link.TYPE_BASIS):
            kind = "symbol" if header[0] >> 12 == link.TYPE_SYMBOL else "basis"
            block = link.BLOCK_WORDS if kind == "symbol" else link.BASIS_BLOCK_WORDS
            taken = 0
            while True:
                group = words[position:position + 4]
                if len(group) < 4:
                    position = count
                    break
                if group == ABORT_GROUP:
                    status = "aborted"
                    position += 4
                    break
                # After its last block a symbol frame carries the trailer slot,
                # then C0, C1 and EOF, or ABT in their place. A frame closed
                # without a trailer is taken as complete, so that the
                # comparison reports its length.
                if kind == "symbol" and taken == blocks:
                    if position + link.TRAILER_WORDS + 4 > count:
                        position = count
                        break
                    close = position + link.TRAILER_WORDS
                    if words[close:close + 4] == ABORT_GROUP:
                        status = "aborted"
                        position = close + 4
                    elif words[close + 2] == link.EOF:
                        status = "complete"
                        position = close + 3
                    elif words[position + 2] == link.EOF:
                        status = "complete"
                        position += 3
                    else:
                        position = close
                    break
                if group == TRAINING:
                    if position + block > count:
                        position = count
                        break
                    position += block
                    taken += 1
                    continue
                if position + 3 <= count and words[position + 2] == link.EOF:
                    status = "complete"
                    position += 3
                break
        else:
            kind = "unknown"
        frames.append({"kind": kind, "status": status, "words": words[start:position],
                       "times": [t for _, t in pairs[start:position]], "side": side,
                       "time": pairs[start][1]})


def parse_link(path, side, blocks):
    frames, strays = [], []
    segments = read_capture(path)
    for pairs in segments:
        parse_segment(pairs, side, frames, strays, blocks)
    return frames, strays, len(segments) - 1


# COMPARISON
def trailer_start(blocks):
    return BODY_START + blocks * link.BLOCK_WORDS


def abort_position_ok(length, blocks):
    """ABT in place of a block's training group, or at the CRC position
    after the trailer slot, never in the slot itself."""
    position = length - 4
    if position == trailer_start(blocks) + link.TRAILER_WORDS:
        return True
    block, offset = divmod(position - BODY_START, link.BLOCK_WORDS)
    return offset == 0 and 0 <= block < blocks


def describe_word(index, kind, blocks=None):
    if index == 0:
        return "SOF"
    if index <= 4:
        return f"H{index - 1}"
    if kind == "symbol" and blocks is not None and index >= trailer_start(blocks):
        offset = index - trailer_start(blocks)
        if offset < link.TRAILER_WORDS:
            return f"trailer R{offset}"
        return ("C0", "C1", "EOF", "word after the CRC")[min(offset - link.TRAILER_WORDS, 3)]
    block_words = link.BLOCK_WORDS if kind == "symbol" else link.BASIS_BLOCK_WORDS
    block, offset = divmod(index - 5, block_words)
    if offset < 4:
        return f"block {block} training word {offset}"
    sample = offset - 4
    part = "IQ"[sample % 2]
    if kind == "symbol":
        tone = block * link.BLOCK_TONES + sample // 32
        return f"tone {tone} antenna {(sample % 32) // 2} {part}"
    return f"vector {sample // 32} antenna {(sample % 32) // 2} {part}"


def first_mismatch(got, want, length):
    for index in range(length):
        if index >= len(got) or index >= len(want) or got[index] != want[index]:
            return index
    return None


def pad_start(words, abort=True):
    """First word of the zero pad in front of an ABT or a cut, limited to the last block."""
    body = words[:-4] if abort else words
    blocks = max(0, (len(body) - 5) // link.BLOCK_WORDS)
    last_block = 5 + max(0, blocks - 1) * link.BLOCK_WORDS + 4
    index = len(body)
    while index > last_block and body[index - 1] == 0:
        index -= 1
    return index


def compare_frames(kind, side, captured, expected, stream, result, allow_cut, blocks):
    """Match captured frames to the expected list in order and compare every word."""
    matched = {}

    def describe(index, kind):
        return describe_word(index, kind, blocks)

    def zero_slot(label, words):
        """A frame closed at the CRC position carries zeros in its trailer slot."""
        if len(words) - 4 != trailer_start(blocks) + link.TRAILER_WORDS:
            return True
        slot = words[trailer_start(blocks):trailer_start(blocks) + link.TRAILER_WORDS]
        if any(slot):
            result.fail(f"{label}: trailer slot of a frame closed with ABT is "
                        f"{' '.join(f'{w:04x}' for w in slot)}, expected zeros")
            return False
        return True

    pointer = 0
    for frame in captured:
        words = frame["words"]
        if len(words) < 3:
            result.fail(f"link {side}: {kind} frame cut in its header at {frame['time']} ps")
            continue
        found = None
        for index in range(pointer, len(expected)):
            want = expected[index]
            header = stream[want["offset"]:want["offset"] + 3]
            if (words[1] & 0xF03F) == (header[1] & 0xF03F) and words[2] == header[2]:
                found = index
                break
        if found is None:
            result.fail(f"link {side}: extra {kind} frame user {words[1] & 0x3F} "
                        f"symbol {words[2]} at {frame['time']} ps")
            continue
        if expected[found].get("absent"):
            result.fail(f"link {side}: {kind} frame of symbol index {expected[found]['index']} "
                        f"sent, although its transmitter had not started it before the cut")
            pointer = found + 1
            continue
        for skipped in expected[pointer:found]:
            if not skipped["optional"] and not skipped.get("absent"):
                result.fail(f"link {side}: {kind} frame of symbol index {skipped['index']} "
                            f"(user {skipped['user']}, number {skipped['symbol']}) missing")
        pointer = found + 1
        want = expected[found]
        want_words = stream[want["offset"]:want["offset"] + want["length"]]
        label = (f"link {side} {kind} frame of symbol index {want['index']} "
                 f"(user {want['user']}, number {want['symbol']})")
        cut_allowed = want.get("may_cut") or allow_cut
        if want.get("must_cut"):
            # Stopped by a clk_tx reset: no trailer, and the model's words up
            # to the stop. The reset clears the serializers at once, so the
            # zero words start at the stop, anywhere in the frame, and the
            # last word before them can be cut in the middle.
            if frame["status"] != "cut":
                result.fail(f"{label}: {frame['status']} at {frame['time']} ps, expected a "
                            f"frame stopped without its CRC and EOF")
                continue
            length = len(words)
            while length > 0 and words[length - 1] == 0:
                length -= 1
            index = first_mismatch(words, want_words, max(0, length - 1))
            if index is not None:
                result.fail(f"{label}: word {index} ({describe(index, kind)}) is "
                            f"{words[index]:#06x}, expected {want_words[index]:#06x}")
                continue
            matched[want["index"]] = frame
            continue
        if want.get("must_abort"):
            # Cut at a full transmit FIFO: ABT on the block grid, and every
            # word before the zero pad as the model has it.
            if frame["status"] != "aborted":
                result.fail(f"{label}: {frame['status']} at {frame['time']} ps, expected ABT "
                            f"after a transmit FIFO cut")
                continue
            if not abort_position_ok(len(words), blocks):
                result.fail(f"{label}: ABT off the block grid and the CRC position "
                            f"({len(words)} words)")
            zero_slot(label, words)
            length = pad_start(words)
            index = first_mismatch(words, want_words, length)
            if index is not None:
                result.fail(f"{label}: word {index} ({describe(index, kind)}) is "
                            f"{words[index]:#06x}, expected {want_words[index]:#06x}")
                continue
            frame["cut_at"] = first_mismatch(words, want_words, len(want_words)) or len(words)
            matched[want["index"]] = frame
            continue
        if want.get("outcome", "accepted") == "accepted":
            if frame["status"] == "cut" and cut_allowed:
                length = pad_start(words, abort=False)
            elif frame["status"] == "aborted" and cut_allowed:
                length = pad_start(words)
                zero_slot(label, words)
            elif frame["status"] != "complete":
                index = first_mismatch(words, want_words, len(want_words))
                where = "" if index is None else (f", first differing word {index} "
                                                  f"({describe(index, kind)})")
                result.fail(f"{label}: {frame['status']} at {frame['time']} ps, expected "
                            f"complete{where}")
                continue
            else:
                length = len(want_words)
                if len(words) != length:
                    index = first_mismatch(words, want_words, length)
                    result.fail(f"{label}: {len(words)} words, expected {length}, first "
                                f"differing word {index} ({describe(index, kind)})")
                    continue
                frame["trailer_checked"] = kind == "symbol"
        elif "abort_at" in want:
            # Dropped after its last sample: ABT at the CRC position after a
            # zero trailer slot. The projection drops the tones still in its
            # lanes at the abort, so the last block may end in zeros.
            if frame["status"] != "aborted" or len(words) != len(want_words):
                result.fail(f"{label}: {frame['status']} with {len(words)} words at "
                            f"{frame['time']} ps, expected ABT at word {want['abort_at']} "
                            f"({describe(want['abort_at'], kind)})")
                continue
            frame["slot_checked"] = zero_slot(label, words)
            length = pad_start(words)
        else:
            if frame["status"] == "complete":
                result.fail(f"{label}: complete, expected ABT after word {want['defined']}")
                continue
            if frame["status"] == "cut" and not cut_allowed:
                result.fail(f"{label}: cut without ABT at {frame['time']} ps")
                continue
            if frame["status"] == "aborted":
                if not abort_position_ok(len(words), blocks):
                    result.fail(f"{label}: ABT off the block grid and the CRC position "
                                f"({len(words)} words)")
                if zero_slot(label, words) and len(words) == len(want_words) + 1:
                    frame["slot_checked"] = True
                length = min(want["defined"], pad_start(words))
            else:
                length = min(want["defined"], pad_start(words, abort=False))
        index = first_mismatch(words, want_words, length)
        if index is not None:
            got = words[index] if index < len(words) else None
            result.fail(f"{label}: word {index} ({describe(index, kind)}) is "
                        f"{'none' if got is None else f'{got:#06x}'}, expected "
                        f"{want_words[index]:#06x}")
            continue
        matched[want["index"]] = frame
    for want in expected[pointer:]:
        if not want["optional"] and not want.get("absent"):
            result.fail(f"link {side}: {kind} frame of symbol index {want['index']} "
                        f"(user {want['user']}, number {want['symbol']}) missing")
    return matched


# HOST RESPONSES
def read_responses(path, result):
    responses = {}
    arp = 0
    for line in path.read_text().splitlines():
        time, text = line.split()
        frame = bytes.fromhex(text)
        try:
            if frame[12:14] == b"\x08\x06":
                reply = host.parse_arp_reply(frame)
                if reply["ip"] != host.UNIT_IP or reply["mac"] != host.UNIT_MAC:
                    result.fail("ARP reply with the wrong address")
                arp += 1
                continue
            response = host.parse_response(frame)
        except host.ResponseError as error:
            result.fail(f"response at {time} ns does not parse: {error}")
            continue
        responses[response["sequence"]] = response
    return responses, arp


def check_rule(value, rule):
    if rule is None:
        return True
    if "mask" in rule:
        value &= rule["mask"]
    if "eq" in rule:
        return value == rule["eq"]
    if "any" in rule:
        return value in rule["any"]
    return value <= rule["le"]


# STREAM PROBES
# The specification's smallest margin between a trailer's write and the
# transmitter reaching it, 80 clk_dp cycles.
TRAILER_LEAD_NS = 640.0


def trailer_leads(fields, result):
    """Time from each trailer's first entry written to the transmitter's read of it."""
    times = {}
    for side, symbol, event, time in fields.get("trailer", []):
        times.setdefault((side, int(symbol)), {}).setdefault(event, []).append(float(time))
    leads = []
    for (side, symbol), events in sorted(times.items()):
        # A clk_dp or clk_tx reset can leave a written entry unread, so only
        # a write followed by a read pairs up.
        written = sorted(events.get("write", []))
        read = sorted(events.get("read", []))
        for time in read:
            before = [w for w in written if w <= time]
            if not before:
                result.fail(f"link {side}: trailer of symbol {symbol} read at {time:.1f} ns "
                            f"without a write before it")
                continue
            leads.append((time - before[-1], side, symbol))
    return leads


# EYE SCAN
RELOCK_LIMIT_US = 100.0


def response_times(path):
    times = {}
    for line in path.read_text().splitlines():
        time, text = line.split()
        frame = bytes.fromhex(text)
        if frame[12:14] == b"\x08\x00":
            try:
                times[host.parse_response(frame)["sequence"]] = float(time)
            except host.ResponseError:
                pass
    return times


def check_scans(bench, responses, result, plant):
    """Scan results and taps of every scanned link, against the eyes
    that prepare.py computed from the case's skews and against the centre
    rule on the pass maps read back."""
    summary = []

    def words(sequence, count):
        response = responses.get(sequence)
        if response is None or response["status"] != 0 or len(response["words"]) != count:
            result.fail(f"scan read {sequence}: no good response of {count} words")
            return None
        return response["words"]

    scanned = {}
    for entry in bench.get("scans", []):
        side = entry["link"]
        control = words(entry["control"], 2)
        delays = words(entry["delays"], host.PAIRS)
        results = [words(n, host.RESULT_WORDS) for n in entry["results"]]
        if control is None or delays is None or None in results:
            continue
        try:
            groups, running = host.decode_scan_control(control[0])
            scan = host.decode_scan(control[1], results)
            taps = [host.decode_delay(w) for w in delays]
        except host.ResponseError as error:
            result.fail(f"link {side} scan: {error}")
            continue
        status = scan.status
        scanned[side] = (scan, taps, control[1])
        result.note(f"link {side} scan: G {groups}, status {control[1]:#010x}, centres "
                    + ", ".join(f"{p.centre} ({'one transition' if p.one_transition else 'bounded'}"
                                f" {p.first} to {p.last})" for p in scan.pairs))
        if groups != entry["groups"] or running or status.running:
            result.fail(f"link {side} scan: G {groups} and running {int(running)}, "
                        f"{int(status.running)} after the longest scan time, expected G "
                        f"{entry['groups']} and stopped")
        if not status.done or status.disturbed or status.abandoned or status.failed_pairs:
            result.fail(f"link {side} scan: done {int(status.done)}, disturbed "
                        f"{int(status.disturbed)}, abandoned {int(status.abandoned)}, failed "
                        f"pairs {list(status.failed_pairs)}")
        if status.scans_done != 1:
            result.fail(f"link {side} scan: {status.scans_done} scans done, expected 1")
        for problem in host.scan_problems(scan):
            result.fail(f"link {side} scan: {problem}")
        for pair, (got, eye, tap) in enumerate(zip(scan.pairs, entry["eyes"], taps)):
            centre = eye["centre"] + (5 if plant == "scan-centre" else 0)
            error = got.centre - centre
            summary.append({"link": side, "pair": pair, "centre": got.centre,
                                     "eye": centre, "error_taps": round(error, 3),
                                     "first": got.first, "last": got.last,
                                     "one_transition": got.one_transition,
                                     "applied": tap.applied, "target": tap.target})
            if abs(error) > eye["tolerance"]:
                result.fail(f"link {side} pair {pair}: centre {got.centre}, eye centre "
                            f"{centre:.2f} at {eye['skew_ps']} ps skew, {error:+.2f} taps "
                            f"against the {eye['tolerance']} allowed")
            if got.one_transition != eye["one_transition"]:
                result.fail(f"link {side} pair {pair}: one-transition rule "
                            f"{int(got.one_transition)}, the eyes of the case give "
                            f"{int(eye['one_transition'])}")
            if (tap.target, tap.applied, tap.stepping) != (got.centre, got.centre, False):
                result.fail(f"link {side} pair {pair}: delay target {tap.target} applied "
                            f"{tap.applied} after the scan, expected both at the centre "
                            f"{got.centre}")

    for entry in bench.get("rereads", []):
        side = entry["link"]
        control = words(entry["control"], 2)
        delays = words(entry["delays"], host.PAIRS)
        if control is None or delays is None or side not in scanned:
            result.fail(f"link {side}: no scan to compare after the {entry['after']}")
            continue
        scan, _, status = scanned[side]
        try:
            taps = [host.decode_delay(w) for w in delays]
        except host.ResponseError as error:
            result.fail(f"link {side} after the {entry['after']}: {error}")
            continue
        result.note(f"link {side} after the {entry['after']}: status {control[1]:#010x}, taps "
                    + ", ".join(f"{t.applied}/{t.target}" for t in taps))
        if control[1] != status:
            result.fail(f"link {side}: scan status {control[1]:#010x} after the "
                        f"{entry['after']}, {status:#010x} after the scan")
        for pair, (tap, got) in enumerate(zip(taps, scan.pairs)):
            wanted = got.centre + (1 if plant == "scan-delay" else 0)
            if (tap.target, tap.applied, tap.stepping) != (wanted, wanted, False):
                result.fail(f"link {side} pair {pair}: delay target {tap.target} applied "
                            f"{tap.applied} after the {entry['after']}, expected the scanned "
                            f"{wanted}")

    return summary


def check_lock(bench, run, fields, result, plant):
    """No scanned link may lock before its scan starts, and a link named by
    the case must lock again within the limit of its forwarded clock's return."""
    summary = []
    if not bench.get("scans") and not bench.get("relock"):
        return summary
    events = {}
    for name, kind, *times in fields.get("lockprobe", []):
        events.setdefault(name, []).append((kind, [float(t) for t in times]))
    if not events:
        result.fail("no lock probe events in the report")
    answered = response_times(run / "responses.txt")
    for entry in bench.get("scans", []):
        side = entry["link"]
        start = answered.get(entry["start"])
        locks = [t[0] for kind, t in events.get(side, []) if kind == "lock"]
        if start is None:
            result.fail(f"link {side}: no response to the scan start")
            continue
        early = [t for t in locks if t < start]
        if early:
            result.fail(f"link {side} locked at {early[0] / 1000:.1f} us, before its scan "
                        f"started at {start / 1000:.1f} us")
        later = [t for t in locks if t >= start]
        if not later:
            result.fail(f"link {side}: no lock after the scan")
        else:
            result.note(f"link {side} locked {(later[0] - start) / 1000:.1f} us after the scan "
                        f"start was answered")
    limit = RELOCK_LIMIT_US * (0.01 if plant == "relock" else 1.0)
    for side in bench.get("relock", []):
        stops = [t for kind, t in events.get(side, []) if kind == "stop"]
        if not stops:
            result.fail(f"link {side}: no clock stop seen for the relock")
        for stopped, returned in stops:
            later = [(kind, t[0]) for kind, t in events[side] if t[0] > returned]
            releases = [t for kind, t in later if kind == "release"]
            locks = [t for kind, t in later if kind == "lock"]
            if not locks:
                result.fail(f"link {side}: no lock after the clock returned at "
                            f"{returned / 1000:.1f} us")
                continue
            relock = (locks[0] - returned) / 1000
            release = (releases[0] - returned) / 1000 if releases else None
            summary.append({"link": side, "stopped_ns": stopped, "returned_ns": returned,
                            "release_us": release, "relock_us": round(relock, 3)})
            released = "no reset release" if release is None else \
                f"reset released {release:.2f} us"
            result.note(f"link {side}: clock stopped {(returned - stopped) / 1000:.1f} us, "
                        f"{released} and lock {relock:.2f} us after its return")
            if relock > limit:
                result.fail(f"link {side}: relock {relock:.2f} us after the clock returned, "
                            f"over {limit:.0f} us")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the prepared case and its run")
    parser.add_argument("--plant", choices=PLANTS, help="corrupt the expected data first")
    parser.add_argument("--no-registers", action="store_true",
                        help="skip the counter values (stand-in runs)")
    args = parser.parse_args()
    run = Path(args.run)
    result = Result()

    needed = ["bench.json", "report.txt", "responses.txt", "out_a.txt", "out_b.txt",
              "times_a.txt", "times_b.txt"]
    missing = [name for name in needed if not (run / name).exists()]
    if missing:
        print("FAIL: missing run files:", ", ".join(missing))
        return 1
    bench = json.loads((run / "bench.json").read_text())
    vectors = run / "vectors"
    report = (run / "report.txt").read_text().splitlines()

    # BENCH REPORT
    fields = {}
    for line in report:
        parts = line.split()
        if parts[0] == "fail":
            result.fail("testbench: " + " ".join(parts[1:]))
        fields.setdefault(parts[0], []).append(parts[1:])
    if "end" not in fields:
        result.fail("the testbench did not finish its report")

    # The first symbol of a user after its lost fold, whose trailer must be
    # compared on both links.
    after_lost = {}
    for lost in bench.get("lost_folds", []):
        user = bench["symbols"][lost]["user"]
        later = [s["index"] for s in bench["symbols"] if s["user"] == user and s["index"] > lost]
        if later:
            after_lost[later[0]] = lost

    # OUTGOING FRAMES
    # A clk_eth reset also resets clk_tx, whose pins then carry zero words.
    allow_stray = bench.get("allow_stray", False)
    stray_from = flash_case.stray_start(fields)
    blocks = bench["tones"] // link.BLOCK_TONES
    matched = {}
    basis_frames = {}
    abt_ends = {}
    for side in LINKS:
        frames, strays, realigns = parse_link(run / f"out_{side}.txt", side, blocks)
        symbols = [f for f in frames if f["kind"] == "symbol"]
        bases = [f for f in frames if f["kind"] == "basis"]
        basis_frames[side] = bases
        abt_ends[side] = [f["times"][-1] for f in symbols if f["status"] == "aborted"]
        for frame in frames:
            if frame["kind"] == "unknown":
                result.fail(f"link {side}: frame of unknown type at {frame['time']} ps")
        expected = bench["expected"][side]
        symbol_stream = [int(w, 16) for w in
                         (vectors / f"link_{side}_symbols.hex").read_text().split()]
        basis_stream = [int(w, 16) for w in
                        (vectors / f"link_{side}_bases.hex").read_text().split()]
        if args.plant == "symbol-word" and side == "a":
            target = expected["symbols"][-1]
            symbol_stream[target["offset"] + target["length"] - 20] ^= 0x0004
        if args.plant == "trailer-word" and side == "b":
            target = next(f for f in expected["symbols"] if f["outcome"] == "accepted")
            symbol_stream[target["offset"] + trailer_start(blocks) + 5] ^= 0x0010
        if args.plant == "lost-trailer" and side == "a" and after_lost:
            target = next(f for f in expected["symbols"] if f["index"] == min(after_lost))
            symbol_stream[target["offset"] + trailer_start(blocks) + 1] ^= 0x0001
        if args.plant == "basis-word" and side == "b" and expected["bases"]:
            target = expected["bases"][0]
            basis_stream[target["offset"] + 20] ^= 0x0100
        if args.plant == "missing-frame" and side == "a":
            expected["symbols"].append(dict(expected["symbols"][0], index=10**6, symbol=65535,
                                            optional=False, may_cut=False))
        matched[side] = compare_frames("symbol", side, symbols, expected["symbols"],
                                       symbol_stream, result, False, blocks)
        compare_frames("basis", side, bases, expected["bases"], basis_stream, result, False,
                       blocks)
        aborted = sum(f["status"] == "aborted" for f in symbols)
        result.note(f"link {side}: {len(symbols)} symbol frames ({aborted} with ABT), "
                    f"{len(bases)} basis frames, {len(strays)} stray words, "
                    f"{realigns} realignments")
        if stray_from is not None:
            strays = [s for s in strays if s[1] < stray_from]
        if strays and not allow_stray:
            side_, time, word = strays[0]
            result.fail(f"link {side}: {len(strays)} words outside frames and idle, the "
                        f"first {word:#06x} at {time} ps")

    # TRANSMIT FIFO CUTS
    # Both links drop the same words, so both frames of a cut symbol carry
    # their last model word at the same position.
    for side in LINKS:
        for want in bench["expected"][side]["symbols"]:
            if want.get("must_abort") and not want.get("absent") and \
                    want["index"] not in matched[side]:
                result.fail(f"link {side}: no frame of the symbol cut at a transmit FIFO "
                            f"(index {want['index']})")
    for want in bench["expected"]["a"]["symbols"]:
        k = want["index"]
        if want.get("must_abort") and k in matched["a"] and k in matched["b"]:
            cuts = [matched[s][k].get("cut_at") for s in LINKS]
            result.note(f"symbol index {k} cut at a transmit FIFO after word {cuts[0]} on link a "
                        f"and {cuts[1]} on link b ({describe_word(cuts[0], 'symbol', blocks)})")
            if cuts[0] != cuts[1]:
                result.fail(f"symbol index {k}: links cut at different words, {cuts[0]} and "
                            f"{cuts[1]}")

    # BASIS FRAMES AFTER A CLK_TX RESET
    # None may start within one symbol frame of a clk_tx release, because the
    # receiver downstream may still be inside the frame that the reset cut.
    quiet = bench.get("frame_cycles", 0) * 1e6 / 120.0
    releases = [float(r[4]) * 1000 for r in fields.get("reset", []) if r[0] == "clk_tx"]
    for side in LINKS:
        for frame in basis_frames[side]:
            for release in releases:
                if release <= frame["time"] < release + quiet:
                    result.fail(f"link {side}: basis frame at {frame['time']} ps, "
                                f"{(frame['time'] - release) / 1e6:.1f} us after a clk_tx "
                                f"release, within one symbol frame")

    # LATENCY
    limit = bench["latency_limit_us"] * (0.05 if args.plant == "latency" else 1.0)
    times = {}
    for side in LINKS:
        times[side] = {}
        for line in (run / f"times_{side}.txt").read_text().splitlines():
            index, time = line.split()
            times[side][int(index)] = int(time)
    latencies = []
    for symbol in bench["symbols"]:
        if symbol["outcome"] != "accepted":
            continue
        k = symbol["index"]
        if k not in matched["a"] or k not in matched["b"]:
            continue
        last = [symbol["last_sample"][n] for n in range(2)]
        if any(t not in times[s] for t, s in zip(last, LINKS)):
            result.fail(f"symbol index {k}: input time of its last sample not logged")
            continue
        arrival = max(times[s][t] for t, s in zip(last, LINKS))
        departure = []
        for side in LINKS:
            frame = matched[side][k]
            if frame["status"] != "complete":
                break
            departure.append(frame["times"][-4 - link.TRAILER_WORDS])
        if len(departure) < 2:
            continue
        latency = (max(departure) - arrival) / 1e6
        latencies.append((k, symbol["user"], latency))
        if latency > limit:
            result.fail(f"symbol index {k}: latency {latency:.2f} us over {limit:.2f} us")
    if latencies:
        worst = max(latencies, key=lambda entry: entry[2])
        result.note(f"latency of {len(latencies)} symbols: {min(l for _, _, l in latencies):.3f} "
                    f"to {worst[2]:.3f} us (symbol index {worst[0]}), limit {limit:.1f} us")
    elif any(s["outcome"] == "accepted" for s in bench["symbols"]):
        result.fail("no symbol latency measured")

    # HOST RESPONSES AND COUNTERS
    responses, arp = read_responses(run / "responses.txt", result)
    if arp != 1:
        result.fail(f"{arp} ARP replies, expected 1")
    for sequence in bench["host_sequences"]:
        response = responses.get(sequence)
        if response is None or response["status"] != 0:
            result.fail(f"host request {sequence}: "
                        f"{'no response' if response is None else 'status %d' % response['status']}")
    for access in bench["access_reads"]:
        response = responses.get(access["sequence"])
        state = "none" if response is None else f"status {response['status']}"
        result.note(f"access to {access['address']:#08x} after the {access['domain']} release: "
                    f"{state}")
    rules = {int(a, 0): r for a, r in bench["rules"].items()}
    if args.plant == "counter":
        rules[0x100010] = ["symbols accepted", {"eq": 12345}]
    answered = response_times(run / "responses.txt")

    def closed_with_abt(side, sequence):
        """Symbol frames that left a link's pins closed with ABT after the
        last clk_tx release, which clears the count, and before the read was
        answered."""
        until = answered.get(sequence, 0.0) * 1000
        since = max([r for r in releases if r <= until], default=0.0)
        return sum(since <= end <= until for end in abt_ends[side])

    counters = []
    for read in bench["reads"]:
        response = responses.get(read["sequence"])
        if response is None or response["status"] != 0 or response["count"] != read["count"]:
            result.fail(f"read of {read['address']:#08x}: no good response")
            continue
        own = {int(a, 0): r for a, r in read.get("rules", {}).items()}
        for n, value in enumerate(response["words"]):
            address = read["address"] + n
            if address not in (own or rules):
                continue
            name, rule = (own or rules)[address]
            if rule is not None and "abt_frames" in rule:
                rule = {"eq": closed_with_abt(rule["abt_frames"], read["sequence"])}
            good = args.no_registers or check_rule(value, rule)
            counters.append((address, name, value, rule, good))
            if not good:
                result.fail(f"register {address:#08x} ({name}) is {value}, expected {rule}")
    # RESIDUAL REGISTERS
    # The three words hold the figures of one trailer, so E_h and E_res read
    # together must be one of the model's candidates, not a mix of two.
    for read in bench["reads"]:
        figures = read.get("figures")
        response = responses.get(read["sequence"])
        if not figures or args.no_registers or response is None or response["count"] != 4:
            continue
        candidates = [tuple(c) for c in figures["candidates"]]
        if args.plant == "residual-figures":
            candidates = [(total, rest + 1) for total, rest in candidates]
        high_total, high_rest, low = response["words"][:3]
        seen = (high_total << 16 | low >> 16, high_rest << 16 | (low & 0xFFFF))
        if seen in candidates:
            result.note(f"user {figures['user']} residual registers after symbol "
                        f"{figures['of']}: candidate {candidates.index(seen) + 1} of "
                        f"{len(candidates)}, E_h {seen[0]} E_res {seen[1]}")
        else:
            result.fail(f"user {figures['user']} residual registers after symbol "
                        f"{figures['of']} hold E_h {seen[0]} E_res {seen[1]}, which is no "
                        f"trailer the model allows ({candidates})")
    if args.plant == "response" and bench["reads"]:
        if bench["reads"][0]["sequence"] in responses:
            del responses[bench["reads"][0]["sequence"]]
            result.fail("planted: a read response taken away")

    scans = check_scans(bench, responses, result, args.plant)
    relocks = check_lock(bench, run, fields, result, args.plant)
    flash = flash_case.check(bench, responses, fields, result, args.plant)

    # FIRST ACCESSES AND RETURNING CLOCKS
    accesses = fields.get("access", [])
    if len(accesses) != bench.get("first_accesses", 0):
        result.fail(f"{len(accesses)} first accesses measured, "
                    f"{bench.get('first_accesses', 0)} armed")
    for domain, waited, source_idle, dst_idle, cycle in (
            (a[0], a[3], a[4], a[5], a[6]) for a in accesses):
        result.note(f"first access of {domain}: waited {waited}, source idle {source_idle}, "
                    f"destination idle {dst_idle}, {cycle} cycles after the release")
    returns = {r[0]: r[1:] for r in fields.get("return", [])}
    for domain, least in bench.get("returns", {}).items():
        count, released, writes, pins = (int(v) for v in returns.get(domain, ["0"] * 4))
        result.note(f"{domain}: {count} returns, {released} resets released after them, "
                    f"{writes} write edges and {pins} pin changes in between")
        if count < least or released != count:
            result.fail(f"{domain}: {count} clock returns and {released} reset releases, "
                        f"expected {least} of each")

    # BASIS FRAMES AT A RESET
    # The case must have met its reset with a basis frame queued on both links
    # or one under way on both.
    states = {}
    for line in fields.get("basis", []):
        domain, _, queued_a, queued_b, sending_a, sending_b = line
        sending = sending_a == "1" and sending_b == "1"
        queued = int(queued_a) >= BASIS_ENTRIES and int(queued_b) >= BASIS_ENTRIES
        states.setdefault(domain, []).append((queued and not sending, sending))
    for domain, wanted in bench.get("basis_at_reset", {}).items():
        seen = states.get(domain, [])
        index = 0 if wanted == "queued" else 1
        result.note(f"basis frames at the {domain} resets: " + ", ".join(
            "under way" if s[1] else "queued" if s[0] else "none" for s in seen))
        if not any(s[index] for s in seen):
            result.fail(f"no {domain} reset met basis frames {wanted.replace('_', ' ')} on "
                        f"both links")

    # FIFOS
    fifos = [f for f in fields.get("fifo", [])]
    if not fifos:
        result.fail("no FIFO high-water marks reported")
    # A FIFO the case fills on purpose must reach its refusal level, and every
    # other must stay below its depth.
    fill = bench.get("fill_fifos", {})
    for path, write_mark, read_mark, depth in fifos:
        depth = int(depth) // (64 if args.plant == "fifo-depth" else 1)
        worst = max(int(write_mark), int(read_mark))
        if path in fill and int(write_mark) < fill[path]:
            result.fail(f"FIFO {path} reached {write_mark} of {depth}, the case must fill it "
                        f"to {fill[path]}")
        elif path not in fill and worst >= depth:
            result.fail(f"FIFO {path} reached {worst} of {depth}")
    for path in set(fill) - {f[0] for f in fifos}:
        result.fail(f"FIFO {path} to be filled is not probed")

    # TRAILERS
    # Every complete symbol frame was compared word for word, its trailer
    # included. Count them, and the zero trailer slots of frames closed with
    # ABT at the CRC position.
    trailers = {"compared": {}, "warm_up": 0, "projected": 0, "zero_slots": 0}
    for side in LINKS:
        frames = matched[side].values()
        trailers["compared"][side] = sum(bool(f.get("trailer_checked")) for f in frames)
        trailers["zero_slots"] += sum(bool(f.get("slot_checked")) for f in frames)
        for frame in frames:
            if frame.get("trailer_checked"):
                warm = frame["words"][1] >> 8 & link.FLAG_LS
                trailers["warm_up" if warm else "projected"] += 1
    wanted = [w for w in bench["expected"]["a"]["symbols"] if w["outcome"] == "accepted"
              and not (w.get("may_cut") or w.get("must_cut") or w.get("must_abort")
                       or w.get("absent"))]
    result.note(f"trailers compared: {trailers['compared']['a']} on link a, "
                f"{trailers['compared']['b']} on link b ({trailers['warm_up']} in warm-up, "
                f"{trailers['projected']} projected), {trailers['zero_slots']} zero slots "
                f"before ABT")
    if wanted and not min(trailers["compared"].values()):
        result.fail("no trailer compared on one of the links")
    if any(w.get("warm_up") for w in wanted) and not trailers["warm_up"]:
        result.fail("no warm-up trailer compared")
    for index, lost in sorted(after_lost.items()):
        checked = [side for side in LINKS if matched[side].get(index, {}).get("trailer_checked")]
        result.note(f"symbol index {index}, the first after the lost fold of {lost}: trailer "
                    f"compared on {len(checked)} links")
        if len(checked) != len(LINKS):
            result.fail(f"symbol index {index}: trailer after the lost fold of {lost} not "
                        f"compared on both links")

    # STREAM PROBES
    # Lead at the trailer, sample FIFO low-water mark in symbol frames, the
    # longest run of pairs at one a cycle and the b FIFO of the projection.
    probes = {}
    leads = trailer_leads(fields, result)
    if leads:
        lead = min(leads)
        probes["trailer_lead_ns"] = round(lead[0], 3)
        probes["trailer_lead_at"] = [lead[1], lead[2]]
        probes["trailers_timed"] = len(leads)
        result.note(f"trailer lead {lead[0]:.1f} ns at least (link {lead[1]}, symbol "
                    f"{lead[2]}), {len(leads)} trailers timed")
        if lead[0] < TRAILER_LEAD_NS:
            result.fail(f"trailer lead {lead[0]:.1f} ns under the specification's "
                        f"{TRAILER_LEAD_NS:.0f} ns (link {lead[1]}, symbol {lead[2]})")
    low = {line[0]: int(line[1]) for line in fields.get("lowwater", [])}
    if low:
        probes["low_water"] = low
        result.note("sample FIFO low-water mark in symbol frames: " +
                    ", ".join(f"link {s} {v}" for s, v in sorted(low.items())))
    if "burst" in fields:
        probes["burst_pairs"] = int(fields["burst"][-1][0])
        result.note(f"longest run of sample pairs at one a cycle: {probes['burst_pairs']}")
    for pairs_a, pairs_b, time in fields.get("hold", []):
        result.note(f"merge start released at {time} ns with {pairs_a} and {pairs_b} pairs "
                    f"waiting")
    if "bfifo" in fields:
        mark, depth = (int(v) for v in fields["bfifo"][-1][:2])
        probes["b_fifo"] = {"mark": mark, "depth": depth}
        result.note(f"projection b FIFO high-water mark {mark} of {depth}")
        if mark >= depth:
            result.fail(f"projection b FIFO reached {mark} of {depth}")
        bound = bench.get("b_fifo_bound")
        if bound is not None and mark > bound:
            result.fail(f"projection b FIFO reached {mark}, over the bound of {bound}")
    if "probes" in fields:
        result.note("stream probes not in this bench (stand-in or netlist run)")
    else:
        if wanted and not leads:
            result.fail("no trailer lead measured")
        if wanted and len(low) != 2:
            result.fail("no sample FIFO low-water mark reported")
        if "bfifo" not in fields:
            result.fail("projection b FIFO high-water mark not reported")
        if "burst" not in fields:
            result.fail("run of sample pairs not reported")
    window = bench.get("burst")
    if window:
        pairs = probes.get("burst_pairs")
        if pairs is None or not window["least"] <= pairs <= window["most"]:
            result.fail(f"longest run of pairs {pairs}, the case aims at {window['least']} "
                        f"to {window['most']}")

    # SUMMARY
    summary = {
        "case": bench["case"], "failures": result.failures, "notes": result.notes,
        "latencies_us": latencies, "counters": [
            {"address": f"{a:#08x}", "name": n, "value": v, "rule": r, "pass": g}
            for a, n, v, r, g in counters],
        "fifos": [{"path": p, "write": int(w), "read": int(r), "depth": int(d)}
                  for p, w, r, d in fifos],
        "resets": fields.get("reset", []),
        "trailers": trailers, "probes": probes, "scans": scans,
        "relock": relocks, "flash": flash,
    }
    name = "check.json" if not args.plant else f"check_{args.plant}.json"
    (run / name).write_text(json.dumps(summary, indent=1) + "\n")
    for address, name_, value, rule, good in counters:
        print(f"  {address:#08x} {name_:32s} {value:>10d}  {'ok' if good else 'FAIL'}")
    for path, write_mark, read_mark, depth in fifos:
        print(f"  fifo {path:48s} write {write_mark:>5s} read {read_mark:>5s} of {depth}")
    for entry in fields.get("reset", []):
        print("  reset", " ".join(entry))
    if args.plant:
        # A planted fault counts as caught only by a failure the clean
        # expected data did not give.
        base = run / "check.json"
        before = set(json.loads(base.read_text())["failures"]) if base.exists() else set()
        new = [f for f in result.failures if f not in before]
        print(f"planted {args.plant}: {len(new)} new failures")
        return 1 if new else 0
    if result.failures:
        print(f"check {bench['case']}: FAIL, {len(result.failures)} failures")
        return 1
    print(f"check {bench['case']}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
