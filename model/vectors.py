#!/usr/bin/env python3
"""Write link and host stimulus and the expected outgoing frames for the top-level testbench."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from wrasse import channel, fixed, host, link                        # noqa: E402
from wrasse.chain import ABANDON, LOST, SKIP, UPDATE, Chain           # noqa: E402

LINKS = ("a", "b")
EARLY_SPACING = link.RECEIVER_SPACING - 2      # largest grid spacing the receiver must drop
RELOCK_IDLE_WORDS = 16
REG_RESIDUAL = 0x102000


def noted(entry, kind):
    return dict(entry, kind=kind, link=LINKS[entry["link"]])


def parse_fault(text, fields):
    values = [int(v, 0) if v not in LINKS else LINKS.index(v) for v in text.split(":")]
    if fields == FAULT_FIELDS["early"] and len(values) == 2:
        values.append(EARLY_SPACING)
    if len(values) != len(fields):
        raise SystemExit(f"fault {text!r} needs {':'.join(fields)}")
    return dict(zip(fields, values))


FAULT_FIELDS = {
    "bit_error": ("symbol", "link", "tone", "antenna", "bit"),
    "crc_error": ("symbol", "link"),
    "abort": ("symbol", "link", "block"),
    "missing": ("symbol", "link"),
    "early": ("symbol", "link", "spacing"),
    "lock_loss": ("symbol", "link", "pair", "word", "length"),
    "reinit": ("symbol", "user"),
    "skip": ("symbol", "user"),
    "abandon": ("symbol", "user"),
    "lost": ("symbol", "user"),
}
UPDATE_FAULTS = (SKIP, ABANDON, LOST)

STANDARD_FAULTS = {
    "crc_error": ["4:b"],
    "bit_error": ["6:a:5:3:9"],
    "abort": ["8:a:1"],
    "missing": ["10:b"],
    "early": ["12:a"],
    "lock_loss": ["14:b:2:600:1200"],
    "reinit": ["15:0"],
}


class FlatSource:
    """Samples of one amplitude times the signs of the sounding sequence on
    every antenna, so the LS estimate is the same real value everywhere and
    lies along the first vector of the initial basis."""

    def __init__(self, amplitude):
        if not 0 < amplitude <= fixed.SAMPLE_MAX:
            raise SystemExit("a flat amplitude must be 1 to 32,767")
        self.amplitude = amplitude

    def receive(self, s_re, s_im):
        x_re = np.repeat((self.amplitude * np.sign(s_re))[:, None], channel.ANTENNAS, axis=1)
        x_im = np.repeat((self.amplitude * np.sign(s_im))[:, None], channel.ANTENNAS, axis=1)
        return x_re.astype(np.int64), x_im.astype(np.int64), None, 0


def user_values(texts, name, kind):
    values = {}
    for text in texts:
        try:
            user, value = text.split(":")
            values[int(user, 0)] = kind(value)
        except ValueError:
            raise SystemExit(f"--{name} needs USER:VALUE, not {text!r}")
    return values


class LinkStream:
    def __init__(self):
        self.words = []
        self.garbage = []

    def idle_until(self, position, earlier=False):
        """Idle up to the first T0 slot at or after position (before it if earlier).

        Idle groups restart after the ABT of an aborted frame, so the slots
        can move off the grid of the first frame. Returns the slot."""
        offset = (position - len(self.words)) % 4
        if offset:
            position += -offset if earlier else 4 - offset
        if position < len(self.words):
            raise SystemExit(f"frame at word {position} overlaps the stream at {len(self.words)}")
        self.words += link.idle((position - len(self.words)) // 4)
        return position

    def apply_garbage(self, rng):
        for pair, first, length in self.garbage:
            for index in range(max(0, first), min(len(self.words), first + length)):
                nibble = int(rng.integers(0, 16))
                self.words[index] = (self.words[index] & ~(0xF << 4 * pair)) | nibble << 4 * pair


def write_words(path, words):
    path.write_text("".join(f"{w & 0xFFFF:04x}\n" for w in words))


def sample_position(tone, antenna):
    """Word offset of the I word of a sample from SOF, antenna within the link."""
    block, inside = divmod(tone, link.BLOCK_TONES)
    return (1 + link.HEADER_WORDS + block * link.BLOCK_WORDS + 4
            + 2 * (inside * link.LINK_ANTENNAS + antenna))


def samples_end(tones):
    """Word offset of the end of the last block from SOF."""
    return 1 + link.HEADER_WORDS + (tones // link.BLOCK_TONES) * link.BLOCK_WORDS


def defined_words(first_tone, tones):
    """Words of an outgoing frame that do not depend on samples from first_tone on."""
    if first_tone >= tones:
        return link.symbol_frame_words(tones, trailer=True)
    return sample_position(first_tone, 0)


def residual_words(figures):
    """Words 0 to 3 of a user's residual registers for (E_h, E_res)."""
    energy, residual = figures
    return [energy >> 16, residual >> 16, (energy & 0xFFFF) << 16 | (residual & 0xFFFF), 0]


def first_tone_at(offset, tones):
    """First tone whose samples sit at or after a frame word offset."""
    for tone in range(tones):
        if sample_position(tone, link.LINK_ANTENNAS - 1) + 1 >= offset:
            return tone
    return tones


def counter_rules(records, users, chain, reinit_pending):
    """Global and per-user counters at the end of the run, as register read rules.

    A lost fold comes with a clk_dp reset and an abandoned update with a
    clk_upd reset, and either clears its domain's counters, so the totals
    start after the last such symbol."""
    def after(kind):
        marks = [r["index"] for r in records if r.get("update") == kind]
        return records[marks[-1] + 1:] if marks else records

    def total(address, selected):
        return sum(r["counts"].get(f"{address:#08x}", 0) for r in selected)

    dp_records = after(LOST)
    upd_records = after(ABANDON)
    committed = total(0x100016, dp_records)
    rules = {
        0x100010: ("symbols accepted", {"eq": total(0x100010, dp_records)}),
        0x100014: ("updates started", {"eq": total(0x100014, dp_records)}),
        0x100015: ("updates skipped", {"eq": total(0x100015, dp_records)}),
        0x100016: ("bases committed", {"eq": committed}),
        # The model has no basis queue, so every commit is taken as queued.
        0x100017: ("basis frames queued", {"eq": committed}),
        # A commit cut by a clk_dp reset may already count as done.
        0x200010: ("updates done", None if any(r.get("update") == LOST for r in upd_records)
                   else {"eq": total(0x200010, upd_records)}),
    }
    for user in users:
        state = chain.users[user]
        mine = [r for r in records if r["user"] == user]
        valid = state.store["valid"] and not reinit_pending[user]
        base = host.REG_USER + 8 * user
        rules[base + 1] = (f"user {user} accepted occasions",
                           None if reinit_pending[user] else {"eq": state.accepted})
        rules[base + 3] = (f"user {user} bases committed",
                           {"eq": sum(r.get("updates") is not None for r in mine)})
        rules[base + 4] = (f"user {user} updates skipped",
                           {"eq": sum(r.get("update") == SKIP for r in mine)})
        if valid:
            rules[base + 6] = (f"user {user} valid and exponent",
                               {"mask": 0x8000003F, "eq": 1 << 31 | state.store["exponent"]})
            rules[base + 7] = (f"user {user} largest mantissa", {"eq": state.store["max_r"]})
        else:
            rules[base + 6] = (f"user {user} valid and exponent", {"mask": 1 << 31, "eq": 0})
            rules[base + 7] = (f"user {user} largest mantissa", None)
        rules.update(residual_rules(user, mine[-1]["figures_after"] if mine else [[0, 0]]))
    return {f"{address:#08x}": list(rule) for address, rule in sorted(rules.items())}


def residual_rules(user, candidates):
    """Read rules of a user's residual registers, any of the candidate figures."""
    rules = {}
    names = ("E_h bits 47:16", "E_res bits 47:16", "E_h and E_res bits 15:0", "zero word")
    for j, name in enumerate(names):
        values = sorted({residual_words(figures)[j] for figures in candidates})
        rule = {"eq": values[0]} if len(values) == 1 else {"any": values}
        rules[REG_RESIDUAL + 4 * user + j] = (f"user {user} residual {name}", rule)
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--tones", type=int, default=64)
    parser.add_argument("--users", default="0,17,42", help="user ports, sounded in turn")
    parser.add_argument("--occasions", type=int, default=6, help="symbols per user")
    parser.add_argument("--spacing", type=int, default=link.FRAME_SPACING,
                        help="link cycles from SOF to SOF")
    parser.add_argument("--lead", type=int, default=16, help="idle groups before the first SOF")
    parser.add_argument("--skew", type=int, default=0, help="words link B starts after link A")
    parser.add_argument("--lam", type=int, default=fixed.LAMBDA)
    parser.add_argument("--warmup", type=int, default=fixed.WARMUP)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--power-step", metavar="USER:OCCASION:DB",
                        help="change one user's channel power from an occasion on")
    parser.add_argument("--level", action="append", default=[], metavar="USER:DB",
                        help="a user's sample RMS below full scale, per component")
    parser.add_argument("--flat", action="append", default=[], metavar="USER:AMPLITUDE",
                        help="a user whose LS estimate is one real value on every antenna")
    parser.add_argument("--standard-faults", action="store_true",
                        help="add one fault of every kind (needs at least 16 symbols)")
    for name, fields in FAULT_FIELDS.items():
        parser.add_argument("--" + name.replace("_", "-"), action="append", default=[],
                            metavar=":".join(f.upper() for f in fields))
    args = parser.parse_args()

    tones = args.tones
    if tones % link.BLOCK_TONES or not 0 < tones <= channel.TONES:
        raise SystemExit("TONES must be a multiple of 16 up to 768")
    if args.skew % 4:
        raise SystemExit("the skew must keep link B on the 4-word grid")
    users = [int(u) for u in args.users.split(",")]
    symbols = len(users) * args.occasions
    if args.spacing < link.FRAME_SPACING or args.spacing % 4:
        raise SystemExit("the spacing must be a multiple of 4 of at least 30,000")

    faults = {name: [parse_fault(text, FAULT_FIELDS[name]) for text in getattr(args, name)]
              for name in FAULT_FIELDS}
    if args.standard_faults:
        if symbols < 16:
            raise SystemExit("the standard faults need at least 16 symbols")
        for name, texts in STANDARD_FAULTS.items():
            faults[name] += [parse_fault(text, FAULT_FIELDS[name]) for text in texts]
    for name, entries in faults.items():
        for entry in entries:
            if not 0 <= entry["symbol"] < symbols:
                raise SystemExit(f"{name} names symbol {entry['symbol']} of {symbols}")
            if name in UPDATE_FAULTS and entry["user"] != users[entry["symbol"] % len(users)]:
                raise SystemExit(f"{name} names user {entry['user']}, but symbol "
                                 f"{entry['symbol']} belongs to user "
                                 f"{users[entry['symbol'] % len(users)]}")
    for k in range(symbols):
        if sum(f["symbol"] == k for name in UPDATE_FAULTS for f in faults[name]) > 1:
            raise SystemExit(f"symbol {k} has more than one update outcome")

    def faults_of(name, symbol):
        return [f for f in faults[name] if f["symbol"] == symbol]

    # SOURCES AND STATE
    seq_re, seq_im = channel.sequence_table(args.seed, tones)
    step = {}
    if args.power_step:
        try:
            step_user, step_occasion, step_db = args.power_step.split(":")
            step = {int(step_user, 0): {"step_occasion": int(step_occasion, 0),
                                        "step_db": float(step_db)}}
        except ValueError:
            raise SystemExit("--power-step needs USER:OCCASION:DB")
    levels = user_values(args.level, "level", float)
    flats = user_values(args.flat, "flat", lambda v: int(v, 0))
    for user in set(levels) | set(flats):
        if user not in users:
            raise SystemExit(f"user {user} has a level or a flat channel but is not sounded")
    for user, level in levels.items():
        step.setdefault(user, {})["backoff_db"] = level
    sources = {u: FlatSource(flats[u]) if u in flats else
               channel.UserChannel(u, seed=args.seed, tones=tones, **step.get(u, {}))
               for u in users}
    chain = Chain(args.lam, fixed.ITERATIONS, args.warmup)
    for u in users:
        chain.warmup[u] = args.warmup
    streams = [LinkStream(), LinkStream()]
    expected = {name: {"symbols": [], "bases": []} for name in LINKS}
    records = []
    last_sof = [None, None]
    user_last = {}
    reinit_pending = {u: False for u in users}
    figures = {u: [[0, 0]] for u in users}
    warnings = []

    for k in range(symbols):
        user = users[k % len(users)]
        occasion = k // len(users)
        number = k & 0xFFFF
        nominal = args.lead * 4 + k * args.spacing
        s_re = seq_re[user % channel.SEQUENCES]
        s_im = seq_im[user % channel.SEQUENCES]
        x_re, x_im, _, _ = sources[user].receive(s_re, s_im)
        record = {"index": k, "user": user, "occasion": occasion, "symbol": number,
                  "faults": [], "sof": [None, None]}

        for entry in faults_of("reinit", k):
            chain.reinitialize(entry["user"])
            reinit_pending[entry["user"]] = True
            record["faults"].append({"kind": "reinit", "user": entry["user"]})
        update = UPDATE
        for name in UPDATE_FAULTS:
            for entry in faults_of(name, k):
                update = name
                record["faults"].append({"kind": name, "user": entry["user"]})

        # INCOMING FRAMES
        seen_re = x_re.copy()
        seen_im = x_im.copy()
        outcome = "accepted"
        defined = link.symbol_frame_words(tones, trailer=True)
        frames = []
        for side in range(2):
            half = slice(16 * side, 16 * side + 16)
            frame = link.symbol_frame(user, number, x_re[:, half], x_im[:, half])
            start = nominal + (args.skew if side else 0)

            for entry in faults_of("bit_error", k):
                if entry["link"] == side:
                    position = sample_position(entry["tone"], entry["antenna"])
                    frame[position] ^= 1 << entry["bit"]
                    value = link.to_signed(frame[position])
                    if abs(value) > fixed.SAMPLE_MAX:
                        raise SystemExit("a bit error must not make -32,768")
                    seen_re[entry["tone"], 16 * side + entry["antenna"]] = value
                    outcome = "aborted"
                    record["faults"].append(noted(entry, "bit_error"))
            for entry in faults_of("crc_error", k):
                if entry["link"] == side:
                    frame[-2] ^= 1
                    outcome = "aborted"
                    record["faults"].append(noted(entry, "crc_error"))
            for entry in faults_of("abort", k):
                if entry["link"] == side:
                    position = 1 + link.HEADER_WORDS + entry["block"] * link.BLOCK_WORDS
                    frame = link.abort(frame, position)
                    outcome = "aborted"
                    defined = min(defined, defined_words(entry["block"] * link.BLOCK_TONES, tones))
                    record["faults"].append(noted(entry, "abort"))
            for entry in faults_of("lock_loss", k):
                if entry["link"] == side:
                    first = start + entry["word"]
                    streams[side].garbage.append((entry["pair"], first, entry["length"]))
                    if first + entry["length"] + RELOCK_IDLE_WORDS > nominal + args.spacing:
                        raise SystemExit("lock-loss garbage must end before the next frame")
                    outcome = "dropped"
                    defined = min(defined, defined_words(first_tone_at(entry["word"], tones), tones))
                    record["faults"].append(noted(entry, "lock_loss"))
            if any(f["link"] == side for f in faults_of("missing", k)):
                outcome = "none"
                record["faults"].append({"kind": "missing", "link": LINKS[side]})
                continue
            early = [f for f in faults_of("early", k) if f["link"] == side]
            if early:
                if last_sof[side] is None:
                    raise SystemExit("the first frame of a link cannot be early")
                start = last_sof[side] + early[0]["spacing"]
                if early[0]["spacing"] < link.RECEIVER_SPACING:
                    outcome = "none"
            frames.append((side, start, frame, early[0]["spacing"] if early else None))

        for side, start, frame, spacing in frames:
            dropped = spacing is not None and spacing < link.RECEIVER_SPACING
            start = streams[side].idle_until(start, earlier=dropped)
            streams[side].words += frame
            record["sof"][side] = start
            if spacing is not None:
                record["faults"].append({"kind": "early", "link": LINKS[side],
                                         "spacing": start - last_sof[side]})
            if not dropped:
                last_sof[side] = start

        if user in user_last and nominal - user_last[user] < 2 * link.FRAME_SPACING:
            warnings.append(f"user {user} sounded {nominal - user_last[user]} cycles after "
                            f"its previous symbol, under 500 us")
        user_last[user] = nominal

        # EXPECTED OUTPUT
        record["outcome"] = outcome
        if update != UPDATE and outcome != "accepted":
            raise SystemExit(f"{update} names symbol {k}, which is not accepted ({outcome})")
        if outcome != "none":
            # The outcome goes in only when it is not a plain update, so a
            # wrapped Chain.symbol that takes no outcome still runs.
            options = {"accepted": outcome == "accepted"}
            if update != UPDATE:
                options["outcome"] = update
            result = chain.symbol(user, seen_re, seen_im, s_re, s_im, **options)
            reinit_pending[user] = False
            flags = link.FLAG_LS if result.is_ls else 0
            trailer = (int(result.energy), int(result.residual))
            record.update(is_ls=result.is_ls, count=result.count, energy=trailer[0],
                          residual=trailer[1], clamped=not result.is_ls and trailer[1] == 0)
            # A drop known only after the last sample (a CRC failure) leaves
            # the trailer slot as zeros and ABT at the CRC position.
            late = outcome != "accepted" and defined >= samples_end(tones)
            for side, name in enumerate(LINKS):
                half = slice(16 * side, 16 * side + 16)
                frame = link.symbol_frame(user, number, result.out_re[:, half],
                                          result.out_im[:, half], result.count, flags,
                                          trailer=trailer)
                entry = {"index": k, "user": user, "symbol": number, "offset": None,
                         "aborted": outcome != "accepted",
                         "defined": defined if outcome != "accepted" else len(frame)}
                if late:
                    frame = link.abort(frame, samples_end(tones), trailer=True)
                    entry.update(defined=samples_end(tones), abort_at=len(frame) - 4)
                entry["words"] = frame
                expected[name]["symbols"].append(entry)
                if result.basis is not None:
                    basis = link.basis_frame(user, number, result.updates,
                                             result.basis[0][half], result.basis[1][half])
                    expected[name]["bases"].append({
                        "index": k, "user": user, "symbol": number, "updates": result.updates,
                        "offset": None, "words": basis})
            if result.basis is not None:
                record["updates"] = result.updates
                record["fallbacks"] = result.fallbacks
        record["counts"] = {}
        # The projection writes a user's residual registers at every symbol
        # that ends with a good CRC. A clk_dp reset in the fold can come
        # before or after that write.
        if outcome == "accepted":
            if update == LOST:
                figures[user] = figures[user] + [list(trailer)]
            else:
                figures[user] = [list(trailer)]
        record["figures_after"] = figures[user]
        if outcome == "accepted":
            record["update"] = update
            started = update in (UPDATE, ABANDON)
            committed = result.basis is not None
            for address, hit in ((0x100010, True), (0x100014, started),
                                 (0x100015, update == SKIP), (0x100016, committed),
                                 (0x100017, committed), (0x200010, committed)):
                if hit:
                    record["counts"][f"{address:#08x}"] = 1
        records.append(record)

    # TAIL AND GARBAGE
    end = args.lead * 4 + symbols * args.spacing
    rng = np.random.default_rng([args.seed, 0x6A7])
    for stream in streams:
        stream.idle_until(max(end, len(stream.words)))
        stream.apply_garbage(rng)

    # SELF CHECK
    for side, stream in enumerate(streams):
        if stream.garbage:
            continue
        parsed = link.parse_frames(stream.words)
        sent = [r for r in records if r["sof"][side] is not None]
        if [f["symbol"] for f in parsed] != [r["symbol"] for r in sent]:
            raise SystemExit(f"link {LINKS[side]}: parsed frames do not match the scenario")
    for name in LINKS:
        words = [w for frame in expected[name]["bases"] for w in frame["words"]]
        parsed = link.parse_frames(words)
        if len(parsed) != len(expected[name]["bases"]) or not all(f["crc_ok"] for f in parsed):
            raise SystemExit(f"link {name}: expected bases do not parse")
        words = [w for frame in expected[name]["symbols"] for w in frame["words"]]
        parsed = link.parse_frames(words, trailer=True)
        if len(parsed) != len(expected[name]["symbols"]):
            raise SystemExit(f"link {name}: expected symbols do not parse")
        for frame, want in zip(parsed, expected[name]["symbols"]):
            record = records[want["index"]]
            if "abort_at" in want:
                good = frame["aborted"] and not any(frame["trailer_words"])
            else:
                good = frame["crc_ok"] and frame["trailer"] == (record["energy"],
                                                                record["residual"])
            if not good:
                raise SystemExit(f"link {name}: expected symbol {want['index']} does not parse "
                                 f"with its trailer")

    # FILES
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for side, name in enumerate(LINKS):
        write_words(out / f"link_{name}_in.hex", streams[side].words)
        for kind in ("symbols", "bases"):
            words = []
            for frame in expected[name][kind]:
                frame["offset"] = len(words)
                frame["length"] = len(frame["words"])
                words += frame.pop("words")
            write_words(out / f"link_{name}_{kind}.hex", words)

    sequences = {user % channel.SEQUENCES: (seq_re[user % channel.SEQUENCES],
                                            seq_im[user % channel.SEQUENCES]) for user in users}
    setup = host.setup_requests(args.lam, sequences,
                                {u: (u % channel.SEQUENCES, args.warmup) for u in users})
    host_frames = [("arp", 0, None, host.arp_request())]
    host_frames += [("write", n, a, f) for n, a, _, f in setup]
    for record in records:
        for fault in record["faults"]:
            if fault["kind"] == "reinit":
                number = len(host_frames) + 1
                config = host.user_config(True, fault["user"] % channel.SEQUENCES, args.warmup,
                                          reinitialize=True)
                frame = host.write_request(number, host.REG_USER + 8 * fault["user"], [config])
                fault["host_frame"] = len(host_frames)
                host_frames.append(("reinit", number, host.REG_USER + 8 * fault["user"], frame))
    data = bytearray()
    host_index = []
    for kind, number, address, frame in host_frames:
        host_index.append({"kind": kind, "sequence": number, "address": address,
                           "offset": len(data), "length": len(frame)})
        data += frame
    (out / "host_frames.hex").write_text("".join(f"{b:02x}\n" for b in data))

    counts = {outcome: sum(r["outcome"] == outcome for r in records)
              for outcome in ("accepted", "aborted", "dropped", "none")}
    projected = [r for r in records if r["outcome"] == "accepted" and not r["is_ls"]]
    energies = [r["energy"] for r in records if r["outcome"] == "accepted"]
    counters = counter_rules(records, users, chain, reinit_pending)
    scenario = {
        "tones": tones, "users": users, "occasions": args.occasions, "symbols": symbols,
        "spacing": args.spacing, "lead_words": args.lead * 4, "skew": args.skew,
        "early_spacing": EARLY_SPACING, "lambda": args.lam, "iterations": fixed.ITERATIONS,
        "warmup": args.warmup, "seed": args.seed, "power_step": args.power_step,
        "sequence_of_user": {str(u): u % channel.SEQUENCES for u in users},
        "stream_words": [len(s.words) for s in streams],
        "counts": counts, "warnings": warnings,
        "levels": {str(u): v for u, v in levels.items()},
        "flat": {str(u): v for u, v in flats.items()},
        "energy_range": [min(energies), max(energies)] if energies else None,
        "clamped": sum(r["clamped"] for r in projected),
        "files": {
            "link_a_in.hex": "incoming link A, one 16-bit word per link cycle; idle groups "
                             "may be sent for as long as needed before the first word",
            "link_b_in.hex": "incoming link B",
            "link_a_symbols.hex": "expected outgoing symbol frames of link A with their "
                                  "trailers, back to back",
            "link_b_symbols.hex": "expected outgoing symbol frames of link B",
            "link_a_bases.hex": "expected outgoing basis frames of link A, back to back",
            "link_b_bases.hex": "expected outgoing basis frames of link B",
            "host_frames.hex": "host Ethernet frames, destination address to FCS, one byte a line",
        },
        "outcomes": {
            "accepted": "frames pass, covariance folded, symbol and basis frames out",
            "aborted": "both halves start, the symbol is dropped and its outgoing frames end "
                       "with ABT; words before 'defined' must match, and a frame with "
                       "'abort_at' is given whole, with a zero trailer slot",
            "dropped": "lock loss: either aborted as above or no outgoing frame",
            "none": "a half never reaches the merge, no outgoing frame",
        },
        "updates": {
            UPDATE: "fold, update and commit, basis frame out",
            SKIP: "fold stands, no update, basis kept, no basis frame, skip counted",
            ABANDON: "fold stands, update started but never committed, basis kept, "
                     "no basis frame",
            LOST: "clk_dp reset in the fold or commit, no basis frame, the user restarts "
                  "at its next symbol",
        },
        "counters": counters,
        "records": records,
        "expected": expected,
        "host": host_index,
    }
    (out / "scenario.json").write_text(json.dumps(scenario, indent=1, default=int) + "\n")
    print(f"{symbols} symbols, {counts}, {len(streams[0].words)} words per link, "
          f"{len(expected['a']['symbols'])} symbol and {len(expected['a']['bases'])} basis "
          f"frames per link, {len(host_frames)} host frames -> {out}")
    if energies:
        print(f"E_h of accepted symbols {min(energies)} to {max(energies)}, "
              f"{scenario['clamped']} of {len(projected)} projected symbols at E_res = 0")
    for warning in warnings:
        print("warning:", warning)
    return 0


if __name__ == "__main__":
    sys.exit(main())
