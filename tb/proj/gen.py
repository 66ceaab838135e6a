import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
from wrasse import fixed, link  # noqa: E402

ANTENNAS = fixed.ANTENNAS
VECTORS = fixed.VECTORS

KIND_SAMPLE, KIND_START, KIND_END, KIND_ABORT = 0, 1, 2, 3
NORMAL, ABORTED, ABORT_WORD, CUT, LIST_END = 0, 1, 2, 3, 15

# A burst at one pair a cycle lasts this many tones, then the in-frame rate follows.
BURST_TONES = 12
# The merge backlog bound, 240 pairs, at one pair a cycle
LARGEST_BURST = 15
# An incoming CRC failure reaches the projection about this many cycles after the last pair.
CRC_DELAY = 10


def entry(kind, data):
    return (kind << 34) | (data & 0xFFFFFFFF)


def pack16(high, low):
    return ((int(high) & 0xFFFF) << 16) | (int(low) & 0xFFFF)


def pack18(high, low):
    return ((int(high) & 0x3FFFF) << 18) | (int(low) & 0x3FFFF)


def basis_words(basis):
    q_re, q_im = basis
    return [pack18(q_re[w % 32, w // 32], q_im[w % 32, w // 32]) for w in range(128)]


def orthonormal_basis(rng):
    z = rng.normal(size=(ANTENNAS, VECTORS)) + 1j * rng.normal(size=(ANTENNAS, VECTORS))
    q, _ = np.linalg.qr(z)
    q = q * fixed.BASIS_ONE
    return np.rint(q.real).astype(np.int64), np.rint(q.imag).astype(np.int64)


def wide_basis(rng):
    # Full-range components drive both saturations of the projection.
    limit = fixed.MANTISSA_MAX
    return (rng.integers(-limit, limit + 1, size=(ANTENNAS, VECTORS)),
            rng.integers(-limit, limit + 1, size=(ANTENNAS, VECTORS)))


def energy_figures(h_re, h_im, basis):
    """E_h, E_res and whether E_h - 4 E_c was negative; no basis means warm-up."""
    if basis is None:
        total, residual = fixed.residual(h_re, h_im)
        return total, residual, False
    c_re, c_im = fixed.coefficients(h_re, h_im, *basis)
    total, residual = fixed.residual(h_re, h_im, c_re, c_im)
    captured = int((c_re * c_re).sum() + (c_im * c_im).sum())
    return total, residual, total < 4 * captured


def trailer_entries(total, residual):
    words = link.trailer_words(total, residual)
    return [entry(KIND_SAMPLE, pack16(words[n], words[n + 1])) for n in range(0, 8, 2)]


def subspace_tones(rng, tones, basis, scale):
    """Channels inside the span of the basis, so the residual clamps at zero or close to it."""
    q = (basis[0] + 1j * basis[1]) / fixed.BASIS_ONE
    x = scale * (rng.normal(size=(tones, VECTORS)) + 1j * rng.normal(size=(tones, VECTORS)))
    h = x @ q.T
    limit = fixed.SAMPLE_MAX
    return (np.clip(np.rint(h.real), -limit, limit).astype(np.int64),
            np.clip(np.rint(h.imag), -limit, limit).astype(np.int64))


def low_tones(rng, tones):
    return (rng.integers(-3, 4, size=(tones, ANTENNAS)), rng.integers(-3, 4, size=(tones, ANTENNAS)))


def random_tones(rng, tones):
    limit = fixed.SAMPLE_MAX
    h_re = rng.integers(-limit, limit + 1, size=(tones, ANTENNAS))
    h_im = rng.integers(-limit, limit + 1, size=(tones, ANTENNAS))
    # a few tones at the rails
    for tone in range(0, tones, 13):
        sign = rng.choice([-1, 1], size=(2, ANTENNAS))
        h_re[tone] = sign[0] * limit
        h_im[tone] = sign[1] * limit
    return h_re, h_im


class Case:
    def __init__(self, burst):
        self.burst = burst
        self.commands = []
        self.tx = ([], [])
        self.bq = ([], [])
        self.bcopy = []
        self.energy = []
        self.store = {}
        self.symbols = 0
        self.clamps = 0                 # symbols whose E_h - 4 E_c is negative

    def command(self, *fields):
        self.commands.append(" ".join(f"{f:x}" if isinstance(f, (int, np.integer)) else f
                                      for f in fields))

    def symbol(self, user, number, h2, h, initial=False, bypass=False, rate=0,
               abort_after=None, abort_late=False, reset_after=None, commit_at=None, burst_tones=None,
               late_burst=None):
        """Drive one symbol and append what both links must carry.

        abort_late aborts CRC_DELAY cycles after the last pair, reset_after
        resets clk_dp after that many tones, and late_burst sends that many
        last tones at one pair a cycle."""
        if bypass:
            used = None
        elif initial:
            used = fixed.INITIAL_BASIS
        else:
            used = self.store[user]
        self.command("Y")
        self.command("S", user, number, int(initial), int(bypass), h2)
        self.command("M", rate)

        h_re, h_im = h
        tones = h_re.shape[0]
        if abort_after is not None:
            tones = abort_after
        if reset_after is not None:
            tones = reset_after
        for tone in range(tones):
            if rate and tone == (self.burst if burst_tones is None else burst_tones):
                self.command("M", 0)
            if late_burst is not None and tone == tones - late_burst:
                self.command("M", 1)
            if commit_at is not None and tone == commit_at[0]:
                self.commit(*commit_at[1:], wait=False)
            for antenna in range(16):
                self.command("P", tone, antenna,
                             h_re[tone, antenna] & 0xFFFF, h_im[tone, antenna] & 0xFFFF,
                             h_re[tone, 16 + antenna] & 0xFFFF, h_im[tone, 16 + antenna] & 0xFFFF)
        aborted = abort_after is not None or abort_late
        if reset_after is not None:
            self.command("X", 4)
        elif aborted:
            if abort_late:
                self.command("W", CRC_DELAY)
            self.command("A")
        else:
            self.command("E")

        if bypass:
            p_re, p_im = h_re[:tones], h_im[:tones]
        else:
            p_re, p_im = fixed.project(h_re[:tones], h_im[:tones], *used)
        flag = CUT if reset_after is not None else ABORTED if aborted else NORMAL
        if flag == NORMAL:
            total, residual, clamped = energy_figures(h_re, h_im, used)
            self.clamps += int(clamped)
            self.energy.append((NORMAL, (user << 96) | (total << 48) | residual))
        head0 = pack16((1 << 12) | (int(bypass) << 8) | user, number)
        head1 = pack16(h2, 0)
        for link in range(2):
            stream = self.tx[link]
            stream.append((flag, entry(KIND_START, head0)))
            stream.append((flag, entry(KIND_START, head1)))
            for tone in range(tones):
                for antenna in range(16 * link, 16 * link + 16):
                    stream.append((flag, entry(KIND_SAMPLE, pack16(p_re[tone, antenna], p_im[tone, antenna]))))
            if flag == NORMAL:
                stream.extend((NORMAL, word) for word in trailer_entries(total, residual))
                stream.append((NORMAL, entry(KIND_END, 0)))
            elif flag == ABORTED:
                stream.append((ABORT_WORD, entry(KIND_ABORT, 0)))
        self.symbols += 1

    def commit(self, user, basis, queue, h1, h2, wait=True):
        self.command("C", user, int(queue), h1, h2)
        for word in basis_words(basis):
            self.command("D", word)
        self.command("G")
        if wait:
            self.command("Q")
        self.store[user] = basis
        if queue:
            q_re, q_im = basis
            head0 = pack16((2 << 12) | user, h1)
            head1 = pack16(h2, 0)
            for link in range(2):
                stream = self.bq[link]
                stream.append((NORMAL, entry(KIND_START, head0)))
                stream.append((NORMAL, entry(KIND_START, head1)))
                for k in range(VECTORS):
                    for antenna in range(16 * link, 16 * link + 16):
                        stream.append((NORMAL, entry(KIND_SAMPLE, pack16(
                            fixed.basis_word(q_re[antenna, k]), fixed.basis_word(q_im[antenna, k])))))
                stream.append((NORMAL, entry(KIND_END, 0)))

    def host_read(self, user, word):
        q_re, q_im = self.store[user]
        expect = pack16(fixed.basis_word(q_re[word % 32, word // 32]),
                        fixed.basis_word(q_im[word % 32, word // 32]))
        self.command("R", 128 * user + word, expect)

    def basis_copy(self, user, initial):
        self.command("B", user, int(initial))
        basis = fixed.INITIAL_BASIS if initial else self.store[user]
        for word, value in enumerate(basis_words(basis)):
            self.bcopy.append((NORMAL, ((528 + word) << 36) | value))
        self.command("W", 160)


def write_stream(path, stream, digits):
    with open(path, "w") as out:
        for flag, value in stream:
            out.write(f"{flag:x}{value:0{digits}x}\n")
        out.write(f"{LIST_END:x}{0:0{digits}x}\n")


def build(full, burst):
    rng = np.random.default_rng(20261220)
    case = Case(burst)
    basis_a = orthonormal_basis(rng)
    basis_b = wide_basis(rng)
    basis_c = orthonormal_basis(rng)
    case.command("W", 20)

    # initial basis, in-frame rate
    case.symbol(5, 100, 3, random_tones(rng, 64), initial=True)

    # commit with a basis frame, host reads and basis copies
    case.commit(5, basis_a, True, 100, 1)
    for word in (0, 1, 31, 32, 77, 127):
        case.host_read(5, word)
    case.basis_copy(5, False)
    case.basis_copy(9, True)

    # stored basis at burst rate, with a commit in mid-symbol
    case.symbol(5, 101, 4, random_tones(rng, 64), rate=1, commit_at=(20, 5, basis_b, True, 101, 2))
    case.command("Q")

    # back to back: the commit above is used from here on
    case.symbol(5, 102, 5, random_tones(rng, 64))
    case.symbol(9, 7, 0, random_tones(rng, 40), bypass=True)
    case.symbol(5, 103, 6, random_tones(rng, 64), abort_after=30)
    case.commit(63, basis_c, False, 0, 0)
    case.host_read(63, 127)
    case.symbol(63, 9, 1, random_tones(rng, 48), rate=1)
    case.symbol(63, 10, 2, random_tones(rng, 16), abort_after=0)

    # a full symbol at the in-frame rate, timed for lane use
    if full:
        case.command("U", 1)
        case.symbol(5, 104, 7, random_tones(rng, 768))
        case.command("U", 0)

        # every sample at the rails: the largest E_h, and saturated c on the wide basis
        rails = np.where(rng.integers(0, 2, size=(2, 768, ANTENNAS)) == 1, fixed.SAMPLE_MAX, -fixed.SAMPLE_MAX)
        case.symbol(5, 106, 8, (rails[0], rails[1]))
        case.symbol(9, 107, 2, (rails[0], rails[1]), bypass=True)
    case.symbol(5, 105, 8, random_tones(rng, 24), initial=True, rate=1)

    # residual energy: largest burst at a start, clamp, low level, full scale
    case.symbol(63, 11, 3, random_tones(rng, 64), rate=1, burst_tones=LARGEST_BURST)
    case.symbol(63, 12, 4, subspace_tones(rng, 64, basis_c, 3000))
    case.symbol(63, 13, 5, low_tones(rng, 64))
    rails = np.where(rng.integers(0, 2, size=(2, 64, ANTENNAS)) == 1, fixed.SAMPLE_MAX, -fixed.SAMPLE_MAX)
    case.symbol(9, 8, 0, (rails[0], rails[1]), bypass=True)

    # CRC failure after the last pair, then a symbol that must show no trace of it
    case.symbol(63, 14, 6, random_tones(rng, 64), abort_late=True)
    case.symbol(63, 15, 7, random_tones(rng, 64))

    # clk_dp reset in mid-symbol, then a correct trailer
    case.command("W", 2000)
    case.symbol(63, 16, 8, random_tones(rng, 64), reset_after=20)
    case.symbol(63, 17, 9, random_tones(rng, 64))

    # largest burst at the end of a symbol, the b FIFO drains after the last pair
    case.symbol(63, 18, 10, random_tones(rng, 64), late_burst=LARGEST_BURST)
    case.symbol(9, 19, 1, random_tones(rng, 64), bypass=True, late_burst=LARGEST_BURST)
    case.command("F")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--short", action="store_true", help="leave out the 768-tone symbol")
    parser.add_argument("--burst", type=int, default=BURST_TONES, help="tones sent at one pair a cycle")
    parser.add_argument("--plant", action="store_true", help="corrupt one expected sample on link B")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    case = build(not args.short, args.burst)
    if args.plant:
        flag, value = case.tx[1][40]
        case.tx[1][40] = (flag, value ^ 1)
    with open(os.path.join(args.out, "commands.txt"), "w") as out:
        out.write("\n".join(case.commands) + "\n")
    write_stream(os.path.join(args.out, "txa.hex"), case.tx[0], 9)
    write_stream(os.path.join(args.out, "txb.hex"), case.tx[1], 9)
    write_stream(os.path.join(args.out, "bqa.hex"), case.bq[0], 9)
    write_stream(os.path.join(args.out, "bqb.hex"), case.bq[1], 9)
    write_stream(os.path.join(args.out, "bcopy.hex"), case.bcopy, 12)
    write_stream(os.path.join(args.out, "energy.hex"), case.energy, 26)
    print(f"{case.symbols} symbols, {len(case.tx[0])} entries per link, {len(case.commands)} commands, "
          f"{case.clamps} clamped")
    # The clamp is part of what the bench covers, so a case list without one is refused.
    if case.clamps == 0:
        sys.exit("gen.py: no symbol reaches the clamp of E_res")
    for flag, value in case.energy:
        total, residual = (value >> 48) & ((1 << 48) - 1), value & ((1 << 48) - 1)
        print(f"user {value >> 96:2d}  E_h {total:15d}  E_res {residual:15d}")


if __name__ == "__main__":
    main()
