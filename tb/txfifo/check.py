#!/usr/bin/env python3
import sys
import zlib

BLOCKS = 6
TRAINING = [0xFFFF, 0x9999, 0x4444, 0xCCCC]
SOF, EOF, ABT = 0x5A0F, 0xA5F0, 0x3C3C
QUIET_WORDS = 8 + 516 * BLOCKS + 8

# Frames each link must show, in order: (type, number, outcome), with the
# transmitter counters (sent, aborted, underruns, bases) and the count of cut
# symbols.
CASES = {
    "0": dict(frames=[("S", 1, "pass"), ("S", 2, "abort"), ("S", 4, "pass")],
              counters=(2, 1, 0, 0), cuts=2),
    "1": dict(frames=[("S", 1, "pass"), ("S", 2, "broken"), ("S", 4, "pass")],
              counters=(1, 0, 0, 0), cuts=2),
    "2": dict(frames=[("S", 1, "pass"), ("B", 10, "pass"), ("S", 2, "pass"), ("B", 11, "abort"),
                      ("B", 13, "pass"), ("S", 3, "pass"), ("B", 14, "broken"), ("B", 18, "pass"),
                      ("S", 4, "pass")],
              counters=(1, 0, 0, 1), cuts=0, quiet=18),
    "3": dict(frames=[("S", 1, "pass"), ("S", 2, "broken"), ("B", 11, "pass"), ("S", 3, "pass")],
              counters=(1, 0, 0, 1), cuts=0, quiet=11),
    "4": dict(frames=[("S", 1, "pass"), ("S", 2, "abort"), ("S", 3, "abort"), ("S", 4, "pass")],
              counters=(2, 2, 0, 0), cuts=2, sparse_mark=1021),
}


class Failure(Exception):
    pass


def link_crc(words):
    return zlib.crc32(b"".join(w.to_bytes(2, "big") for w in words))


def expected_sample(link, number, index):
    i = (link << 14) | ((number & 7) << 11) | (index & 0x7FF)
    q = ((number & 15) << 11) | (~index & 0x7FF)
    return i, q


def trailer_words(number):
    """R0 to R7 as the bench writes them: E_h and E_res as 48-bit figures."""
    energy = ((0x1000 + number) << 32) | ((0xA000 + number) << 16) | (0x5000 + number)
    residual = ((0x0100 + number) << 32) | ((0xC000 + number) << 16) | (0x0F00 + number)
    words = []
    for figure in (energy, residual):
        words += [figure >> 32, (figure >> 16) & 0xFFFF, figure & 0xFFFF, 0]
    return words


def parse_frame(words, at):
    """Frame from the SOF at words[at]: type, header, samples, trailer, outcome, next index."""
    header = words[at + 1:at + 5]
    kind = "S" if header[0] >> 12 == 1 else "B" if header[0] >> 12 == 2 else "?"
    blocks, per_block = (BLOCKS, 256) if kind == "S" else (1, 64)
    position = at + 5
    covered = list(header)
    samples = []
    for _ in range(blocks):
        group = words[position:position + 4]
        if group == [ABT] * 4:
            return kind, header, samples, None, "abort", position + 4
        if group != TRAINING:
            return kind, header, samples, None, "broken", position
        body = words[position + 4:position + 4 + 2 * per_block]
        if len(body) < 2 * per_block:
            return kind, header, samples, None, "broken", len(words)
        samples += list(zip(body[0::2], body[1::2]))
        covered += group + body
        position += 4 + 2 * per_block
    trailer = None
    if kind == "S":
        trailer = words[position:position + 8]
        covered += trailer
        position += 8
    ending = words[position:position + 4]
    if ending == [ABT] * 4:
        return kind, header, samples, trailer, "abort", position + 4
    crc = link_crc(covered)
    if ending[:3] == [crc >> 16, crc & 0xFFFF, EOF]:
        return kind, header, samples, trailer, "pass", position + 3
    return kind, header, samples, trailer, "broken", position


def frames_of(words):
    frames = []
    index = 0
    while index < len(words):
        if words[index] == SOF:
            kind, header, samples, trailer, outcome, after = parse_frame(words, index)
            frames.append(dict(kind=kind, header=header, samples=samples, trailer=trailer,
                               outcome=outcome, start=index))
            index = max(after, index + 1)
        else:
            index += 1
    return frames


def good_prefix(link, number, samples):
    count = 0
    for index, sample in enumerate(samples):
        if sample != expected_sample(link, number, index):
            break
        count += 1
    return count


def check(name, path):
    case = CASES[name]
    words = {"A": [], "B": []}
    releases, registers, cuts, rule, mark, done = [], {}, None, None, None, False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in words:
            words[fields[0]].append(int(fields[1], 16))
        elif fields[0] == "E":
            releases.append(int(fields[2]))
        elif fields[0] == "R":
            registers[int(fields[1], 16)] = [int(value) for value in fields[2:]]
        elif fields[0] == "C":
            cuts = (int(fields[1]), int(fields[2]))
        elif fields[0] == "N":
            rule = (int(fields[1]), int(fields[2]))
        elif fields[0] == "M":
            mark = int(fields[1])
        elif fields[0] == "X":
            raise Failure("%s: %s" % (name, line.strip()))
        elif fields[0] == "DONE":
            done = True
    if not done:
        raise Failure("%s: the log ends early" % name)

    prefixes = {}
    for link_index, link in enumerate("AB"):
        frames = frames_of(words[link])
        got = [(frame["kind"], frame["header"][1], frame["outcome"]) for frame in frames]
        if got != case["frames"]:
            raise Failure("%s: link %s frames %s, expected %s" % (name, link, got, case["frames"]))
        for frame, (kind, number, outcome) in zip(frames, case["frames"]):
            header = [((1 if kind == "S" else 2) << 12) | (number & 63), number,
                      number + (0x100 if kind == "S" else 7), 0]
            if frame["header"] != header:
                raise Failure("%s: link %s frame %d header %s" % (name, link, number, frame["header"]))
            total = 256 * BLOCKS if kind == "S" else 64
            prefix = good_prefix(link_index, number, frame["samples"])
            if outcome == "pass" and (prefix != total or len(frame["samples"]) != total):
                raise Failure("%s: link %s frame %d has %d good samples of %d" % (
                    name, link, number, prefix, total))
            if outcome == "pass" and kind == "S" and frame["trailer"] != trailer_words(number):
                raise Failure("%s: link %s frame %d trailer %s" % (
                    name, link, number, [hex(word) for word in frame["trailer"]]))
            if outcome == "abort":
                padding = frame["samples"][prefix:]
                if prefix == 0 or prefix >= total or any(sample != (0, 0) for sample in padding):
                    raise Failure("%s: link %s frame %d cut after %d samples with %d padding" % (
                        name, link, number, prefix, len(padding)))
                if frame["trailer"] is not None and any(frame["trailer"]):
                    raise Failure("%s: link %s frame %d cut in its last block has trailer %s" % (
                        name, link, number, [hex(word) for word in frame["trailer"]]))
            if outcome == "broken" and prefix == 0:
                raise Failure("%s: link %s frame %d broken before any sample" % (name, link, number))
            prefixes[(link, number)] = prefix
        if "quiet" in case and link == "A":
            start = next(frame["start"] for frame in frames if frame["header"][1] == case["quiet"])
            release = max(index for index in releases if index < start)
            if start - release < QUIET_WORDS:
                raise Failure("%s: basis frame %d started %d words after the clk_tx reset" % (
                    name, case["quiet"], start - release))

    for kind, number, outcome in case["frames"]:
        if outcome == "abort" and prefixes[("A", number)] != prefixes[("B", number)]:
            raise Failure("%s: frame %d cut after %d samples on link A and %d on link B" % (
                name, number, prefixes[("A", number)], prefixes[("B", number)]))

    for offset, expected in enumerate(case["counters"]):
        status_a, value_a, status_b, value_b = registers.get(0x10 + offset, [None] * 4)
        if (status_a, value_a, status_b, value_b) != (0, expected, 0, expected):
            raise Failure("%s: counter 0x%05x reads %s on A and %s on B, expected %d" % (
                name, 0x10 + offset, value_a, value_b, expected))
    if cuts != (case["cuts"], case["cuts"]):
        raise Failure("%s: %s symbols cut, expected %d on each link" % (name, cuts, case["cuts"]))
    if rule is None or rule[1] != case["cuts"]:
        raise Failure("%s: the refusal rule cut %s symbols, expected %d" % (
            name, None if rule is None else rule[1], case["cuts"]))

    if "sparse_mark" in case and mark != case["sparse_mark"]:
        raise Failure("%s: link A's sample FIFO peaked at %s entries with sparse words, "
                      "expected %d" % (name, mark, case["sparse_mark"]))

    summary = ", ".join("%s%d %s" % frame for frame in case["frames"])
    print("case %s: %s; cut %d; %d words offered at a refusal" % (name, summary, case["cuts"], rule[0])
          + ("; peak %d with sparse words" % mark if "sparse_mark" in case else ""))


def main():
    if len(sys.argv) != 3:
        print("usage: check.py CASE LOG")
        return 2
    try:
        check(sys.argv[1], sys.argv[2])
    except (Failure, OSError, StopIteration, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
