import numpy as np
import pytest

from wrasse import channel, fixed
from wrasse.chain import Chain

ORTHO_BOUND = 2.0 ** -8


def reference_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def reference_saturate(value, limit):
    return max(-limit, min(limit, value))


def orthonormality_error(q_re, q_im):
    q = (np.asarray(q_re) + 1j * np.asarray(q_im)) / fixed.BASIS_ONE
    return np.abs(q.conj().T @ q - np.eye(fixed.VECTORS)).max()


def store_from(r):
    m_re = np.rint(r.real[fixed.ENTRY_ROW, fixed.ENTRY_COL]).astype(np.int64)
    m_im = np.rint(r.imag[fixed.ENTRY_ROW, fixed.ENTRY_COL]).astype(np.int64)
    return m_re, m_im


def low_rank(rng, rank, scale):
    a = rng.standard_normal((fixed.ANTENNAS, rank)) + 1j * rng.standard_normal((fixed.ANTENNAS, rank))
    r = a @ a.conj().T
    return store_from(r / np.abs(r).max() * scale)


# ROUNDING AT THE EXTREMES
def test_ls_estimate_extremes():
    values = [32767, -32767, 23170, -23170, 16384, -16384, 1, -1, 0]
    x_re, x_im, s_re, s_im = np.array(np.meshgrid(values, values, values, values)).reshape(4, -1)
    h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re, s_im)
    for n in range(len(x_re)):
        xr, xi, sr, si = int(x_re[n]), int(x_im[n]), int(s_re[n]), int(s_im[n])
        assert h_re[n] == reference_saturate(reference_round(xr * sr + xi * si, 15), 32767)
        assert h_im[n] == reference_saturate(reference_round(xi * sr - xr * si, 15), 32767)
    assert h_re.min() == -32767 and h_re.max() == 32767

    # half an LSB rounds up on both signs
    h_re, _ = fixed.ls_estimate(np.array([1, -1]), np.array([0, 0]), np.array([16384, 16384]),
                                np.array([0, 0]))
    assert list(h_re) == [1, 0]


def test_average_extremes():
    rows = [[32767] * 4, [-32767] * 4, [32767, 32767, 32767, 32766],
            [-32767, -32767, -32767, -32766], [1, 0, 0, 0], [-1, 0, 0, 0]]
    expect = [65534, -65534, 65534, -65533, 1, 0]
    h = np.array(rows, dtype=np.int64).reshape(-1, 1)
    g_re, g_im = fixed.average_groups(h, -h)
    assert list(g_re[:, 0]) == expect
    assert list(g_im[:, 0]) == [-65534, 65534, -65533, 65534, 0, 1]


def test_projection_saturates():
    # a unit vector that concentrates an all-ones estimate on antenna 0
    column = np.ones(fixed.ANTENNAS)
    column[0] = np.sqrt(31)
    column /= np.linalg.norm(column)
    q_re = np.zeros((fixed.ANTENNAS, fixed.VECTORS), dtype=np.int64)
    q_im = np.zeros_like(q_re)
    q_re[:, 0] = np.rint(column * fixed.BASIS_ONE)
    for sign in (1, -1):
        h = np.full((1, fixed.ANTENNAS), sign * 32767, dtype=np.int64)
        p_re, p_im = fixed.project(h, h, q_re, q_im)
        assert p_re[0, 0] == sign * 32767 and p_im[0, 0] == sign * 32767
        assert abs(p_re[0, 1]) < 32767

    # coefficient saturation with an out-of-range basis
    q_re = np.full((fixed.ANTENNAS, fixed.VECTORS), fixed.MANTISSA_MAX, dtype=np.int64)
    h = np.full((1, fixed.ANTENNAS), -32767, dtype=np.int64)
    p_re, p_im = fixed.project(h, np.zeros_like(h), q_re, np.zeros_like(q_re))
    c = reference_saturate(reference_round(32 * fixed.MANTISSA_MAX * -32767, 17), fixed.MANTISSA_MAX)
    assert c == -fixed.MANTISSA_MAX
    expect = reference_saturate(reference_round(4 * fixed.MANTISSA_MAX * c, 15), 32767)
    assert np.all(p_re == expect) and expect == -32767
    assert np.all(p_im == 0)


def test_basis_word_extremes():
    assert fixed.basis_word(fixed.BASIS_ONE) == 32767
    assert fixed.basis_word(-fixed.BASIS_ONE) == -32767
    assert fixed.basis_word(-fixed.MANTISSA_MAX) == -32767
    assert fixed.basis_word(3) == 2 and fixed.basis_word(-3) == -1


# PARTIAL SUMS
def test_partial_sums_full_scale():
    groups = 192
    top = (1 << 16) - 1
    g_re = np.full((groups, fixed.ANTENNAS), top, dtype=np.int64)
    g_im = np.full((groups, fixed.ANTENNAS), top, dtype=np.int64)
    g_im[:, 1::2] = -top
    s_re, s_im = fixed.partial_sums(g_re, g_im)

    largest = groups * 2 * top * top
    assert largest < 1 << 41
    assert s_re[fixed.ENTRY_INDEX[0, 0]] == largest
    assert s_im[fixed.ENTRY_INDEX[0, 1]] == largest
    assert s_re[fixed.ENTRY_INDEX[0, 1]] == 0
    assert max(np.abs(s_re).max(), np.abs(s_im).max()) == largest

    # the fold takes the full-scale sums without saturating
    state = fixed.fold({"valid": False}, s_re, s_im, fixed.LAMBDA)
    assert state["exponent"] == largest.bit_length() - 17
    assert state["max_r"] == reference_round(largest, state["exponent"]) <= fixed.MANTISSA_MAX


# COVARIANCE
def test_fold_matches_float():
    rng = np.random.default_rng(11)
    lam = fixed.LAMBDA
    state = {"valid": False}
    r = np.zeros(fixed.ENTRIES, dtype=complex)
    bound = 0.0
    scales = [2 ** 10, 2 ** 12, 2 ** 16, 2 ** 16, 2 ** 14, 2 ** 8, 2 ** 4, 2 ** 4, 2 ** 2, 2 ** 12]
    for scale in scales:
        g_re = np.rint(rng.standard_normal((48, fixed.ANTENNAS)) * scale / 4).astype(np.int64)
        g_im = np.rint(rng.standard_normal((48, fixed.ANTENNAS)) * scale / 4).astype(np.int64)
        g_re = np.clip(g_re, -65535, 65535)
        g_im = np.clip(g_im, -65535, 65535)
        s_re, s_im = fixed.partial_sums(g_re, g_im)
        state = fixed.fold(state, s_re, s_im, lam)
        r = lam / 131072 * r + (s_re + 1j * s_im)

        # each fold rounds twice by at most half an LSB of 2^E
        bound = lam / 131072 * bound + 2.0 ** state["exponent"]
        scaled = (state["m_re"] + 1j * state["m_im"]) * 2.0 ** state["exponent"]
        assert np.abs(scaled.real - r.real).max() <= bound
        assert np.abs(scaled.imag - r.imag).max() <= bound
        assert np.abs(scaled - r).max() <= 2.0 ** -14 * np.abs(r).max() + bound


def test_exponent_rises_and_falls():
    rng = np.random.default_rng(12)
    state = {"valid": False}
    exponents = []
    for scale in [2 ** 4, 2 ** 8, 2 ** 12, 2 ** 15] + [2 ** 3] * 40:
        g = np.rint(rng.standard_normal((192, fixed.ANTENNAS)) * scale).astype(np.int64)
        g = np.clip(g, -65535, 65535)
        state = fixed.fold(state, *fixed.partial_sums(g, g[::-1]), fixed.LAMBDA)
        exponents.append(state["exponent"])

        # a non-zero exponent keeps the mantissas in their top two bits
        if state["exponent"] > 0:
            assert state["max_r"] >= 1 << 15
    rising = exponents[:4]
    assert rising == sorted(rising) and rising[0] < rising[-1]
    assert exponents[4] <= exponents[3]
    assert exponents[-1] < exponents[3] - 10
    assert exponents[-1] == exponents[-2]


def test_invalid_state_starts_from_zero():
    g = np.full((4, fixed.ANTENNAS), 1000, dtype=np.int64)
    s_re, s_im = fixed.partial_sums(g, g)
    stale = {"valid": False, "exponent": 40, "max_r": 131071,
             "m_re": np.full(fixed.ENTRIES, 131071), "m_im": np.full(fixed.ENTRIES, -131071)}
    assert np.array_equal(fixed.fold(stale, s_re, s_im, fixed.LAMBDA)["m_re"],
                          fixed.fold({"valid": False}, s_re, s_im, fixed.LAMBDA)["m_re"])


# UPDATE ENGINE
def test_orthonormal_on_channel_covariances():
    s_re, s_im = channel.sequence_table(1, 256)
    for user in range(4):
        source = channel.UserChannel(user, tones=256, step_occasion=4 if user == 0 else None)
        chain = Chain(users=1)
        for _ in range(8):
            x_re, x_im, _, _ = source.receive(s_re[user], s_im[user])
            result = chain.symbol(0, x_re, x_im, s_re[user], s_im[user])
            assert orthonormality_error(*result.basis) <= ORTHO_BOUND


def test_orthonormal_full_rank():
    rng = np.random.default_rng(13)
    for trial in range(20):
        m_re, m_im = low_rank(rng, [4, 6, 32][trial % 3], int(rng.integers(100, 131071)))
        q_re, q_im, _ = fixed.update(m_re, m_im, *fixed.INITIAL_BASIS, fixed.ITERATIONS)
        assert orthonormality_error(q_re, q_im) <= ORTHO_BOUND


def test_zero_covariance_gives_unit_columns():
    zero = np.zeros(fixed.ENTRIES, dtype=np.int64)
    q_re, q_im, fallbacks = fixed.update(zero, zero, *fixed.INITIAL_BASIS, fixed.ITERATIONS)
    assert fallbacks == fixed.VECTORS * fixed.ITERATIONS
    assert orthonormality_error(q_re, q_im) <= ORTHO_BOUND


def test_rank_one_has_no_zero_column():
    rng = np.random.default_rng(14)
    single = np.zeros(fixed.ENTRIES, dtype=np.int64)
    single[fixed.ENTRY_INDEX[0, 0]] = fixed.MANTISSA_MAX
    cases = [(single, np.zeros_like(single))]
    cases += [low_rank(rng, 1, int(rng.integers(1000, 131071))) for _ in range(10)]
    for m_re, m_im in cases:
        q_re, q_im, fallbacks = fixed.update(m_re, m_im, *fixed.INITIAL_BASIS, fixed.ITERATIONS)
        norms = np.sqrt((q_re.astype(float) ** 2 + q_im.astype(float) ** 2).sum(axis=0))
        assert np.all(np.abs(norms / fixed.BASIS_ONE - 1) <= ORTHO_BOUND)

        # the iteration goes on from this basis, so a zero column would stay zero
        q_re, q_im, _ = fixed.update(m_re, m_im, q_re, q_im, 1)
        assert np.any(np.abs(q_re) + np.abs(q_im) > 0, axis=0).all()


def test_orthonormal_rank_deficient():
    rng = np.random.default_rng(15)
    for trial in range(90):
        m_re, m_im = low_rank(rng, 1 + trial % 3, int(rng.integers(1000, 131071)))
        q_re, q_im, _ = fixed.update(m_re, m_im, *fixed.INITIAL_BASIS, fixed.ITERATIONS)
        assert orthonormality_error(q_re, q_im) <= ORTHO_BOUND


def test_single_pass_loses_orthonormality():
    # the reason for the second pass: one pass leaves a rank-deficient basis
    # far from orthonormal in some of these cases
    rng = np.random.default_rng(15)
    worst = 0.0
    for trial in range(90):
        m_re, m_im = low_rank(rng, 1 + trial % 3, int(rng.integers(1000, 131071)))
        q_re, q_im, _ = fixed.update(m_re, m_im, *fixed.INITIAL_BASIS, 1, passes=1)
        worst = max(worst, orthonormality_error(q_re, q_im))
    assert worst > 2 ** -4


def test_rsqrt_accuracy():
    norms = list(range(1, 4096)) + [(f << 14) + 5 for f in range(1 << 14, 1 << 16, 7)]
    norms += [(1 << 36) - 1, 1 << 41]
    for norm in norms:
        y, p = fixed.rsqrt(norm)
        assert 1 << 15 <= y <= 1 << 16
        assert abs(y / 2 ** p * np.sqrt(norm) / fixed.BASIS_ONE - 1) <= 2.0 ** -13


# RESIDUAL ENERGY
def random_basis(rng):
    a = rng.standard_normal((fixed.ANTENNAS, fixed.VECTORS))
    a = a + 1j * rng.standard_normal((fixed.ANTENNAS, fixed.VECTORS))
    u, _ = np.linalg.qr(a)
    return np.rint(u.real * fixed.BASIS_ONE).astype(np.int64), \
        np.rint(u.imag * fixed.BASIS_ONE).astype(np.int64)


def float_residual(h_re, h_im, q_re, q_im):
    """||h - U U^H h||^2 in float64 with U = q / 2^16, and ||U^H h||^2."""
    h = np.asarray(h_re, dtype=float) + 1j * np.asarray(h_im, dtype=float)
    u = (np.asarray(q_re, dtype=float) + 1j * np.asarray(q_im, dtype=float)) / fixed.BASIS_ONE
    y = h @ np.conj(u)
    return float((np.abs(h - y @ u.T) ** 2).sum()), float((np.abs(y) ** 2).sum())


def residual_bound(captured, tones, q_re, q_im):
    """Largest |E_res - float residual| for c rounded but not saturated.

    With y = U^H h and 2c = y + 2e, |e| <= 1/2 per real part, the float
    residual is E_h - ||y||^2 + y^H (U^H U - I) y and the fixed one is
    E_h - ||y||^2 - 4 Re(y^H e) - 4 ||e||^2. The clamp only moves E_res
    towards the float residual, which is never negative."""
    departure = orthonormality_error(q_re, q_im)
    spread = 4 * departure * captured
    rounding = 4 * np.sqrt(2 * tones * captured) + 8 * tones
    return spread + rounding


def test_residual_inside_subspace():
    rng = np.random.default_rng(21)
    tones = 64
    q_re, q_im = random_basis(rng)
    u = (q_re + 1j * q_im) / fixed.BASIS_ONE
    a = rng.standard_normal((tones, fixed.VECTORS)) + 1j * rng.standard_normal((tones, fixed.VECTORS))
    h = a @ u.T * 12000
    h_re, h_im = np.rint(h.real).astype(np.int64), np.rint(h.imag).astype(np.int64)
    assert np.abs(h_re).max() < 32767 and np.abs(h_im).max() < 32767

    c_re, c_im = fixed.coefficients(h_re, h_im, q_re, q_im)
    total, rest = fixed.residual(h_re, h_im, c_re, c_im)
    reference, captured = float_residual(h_re, h_im, q_re, q_im)
    bound = residual_bound(captured, tones, q_re, q_im)
    assert abs(rest - reference) <= bound

    # the bound comes to 2.4e-4 of E_h here, mostly the cross term of c rounding
    assert bound < 2 ** -11 * total


def test_residual_orthogonal_channel():
    rng = np.random.default_rng(22)
    tones = 64
    q_re, q_im = random_basis(rng)
    u = (q_re + 1j * q_im) / fixed.BASIS_ONE
    g = rng.standard_normal((tones, fixed.ANTENNAS)) + 1j * rng.standard_normal((tones, fixed.ANTENNAS))
    projector = np.eye(fixed.ANTENNAS) - u @ np.linalg.solve(u.conj().T @ u, u.conj().T)
    h = g @ projector.T * 5000
    h_re, h_im = np.rint(h.real).astype(np.int64), np.rint(h.imag).astype(np.int64)
    assert np.abs(h_re).max() < 32767 and np.abs(h_im).max() < 32767

    # U^H h is only the rounding of h, at most half an LSB a part, so every
    # real part of c is at most round(||q_k||_1 / 2^18)
    c_re, c_im = fixed.coefficients(h_re, h_im, q_re, q_im)
    l1 = (np.abs(q_re) + np.abs(q_im)).sum(axis=0)
    limit = (l1 + (1 << 17)) >> 18
    assert np.all(np.abs(c_re) <= limit) and np.all(np.abs(c_im) <= limit)

    total, rest = fixed.residual(h_re, h_im, c_re, c_im)
    exact = sum((int(h_re[t, a]) ** 2 + int(h_im[t, a]) ** 2)
                for t in range(tones) for a in range(fixed.ANTENNAS))
    assert total == exact
    assert total - 4 * tones * 2 * int((limit ** 2).sum()) <= rest <= total
    reference, captured = float_residual(h_re, h_im, q_re, q_im)
    assert abs(rest - reference) <= residual_bound(captured, tones, q_re, q_im)


def test_residual_factor_four():
    # h = 1,000 on every antenna lies on DFT column 0 of the initial basis
    tones = 16
    h_re = np.full((tones, fixed.ANTENNAS), 1000, dtype=np.int64)
    h_im = np.zeros_like(h_re)
    c_re, c_im = fixed.coefficients(h_re, h_im, *fixed.INITIAL_BASIS)
    assert np.all(c_re[:, 0] == 2828) and np.all(c_re[:, 1:] == 0) and np.all(c_im == 0)

    total, rest = fixed.residual(h_re, h_im, c_re, c_im)
    assert total == tones * 32 * 1000 ** 2
    assert rest == tones * (32 * 1000 ** 2 - 4 * 2828 ** 2)
    assert rest < 0.001 * total

    reference, captured = float_residual(h_re, h_im, *fixed.INITIAL_BASIS)
    assert abs(rest - reference) <= residual_bound(captured, tones, *fixed.INITIAL_BASIS)


def test_residual_warmup():
    rng = np.random.default_rng(23)
    h_re = rng.integers(-32767, 32768, size=(64, fixed.ANTENNAS))
    h_im = rng.integers(-32767, 32768, size=(64, fixed.ANTENNAS))
    total = fixed.energy(h_re, h_im)
    assert fixed.residual(h_re, h_im) == (total, total)


def test_residual_full_scale():
    tones = 768
    rng = np.random.default_rng(24)
    signs = rng.integers(0, 2, size=(2, tones, fixed.ANTENNAS)) * 2 - 1
    h_re, h_im = signs * 32767
    largest = 768 * 32 * 2 * 32767 ** 2
    assert largest == 52_773_336_956_928 and largest < 1 << 46
    assert fixed.energy(h_re, h_im) == largest

    # full scale on a column of the initial basis does not saturate c
    h_re = np.full((tones, fixed.ANTENNAS), 32767, dtype=np.int64)
    c_re, c_im = fixed.coefficients(h_re, h_re, *fixed.INITIAL_BASIS)
    assert np.abs(c_re).max() < fixed.MANTISSA_MAX and np.abs(c_im).max() < fixed.MANTISSA_MAX
    total, rest = fixed.residual(h_re, h_re, c_re, c_im)
    assert total == largest and 0 <= rest < 0.001 * total


def test_residual_saturated_coefficients():
    # a basis far longer than unit length saturates every c
    tones = 768
    q_re = np.full((fixed.ANTENNAS, fixed.VECTORS), fixed.MANTISSA_MAX, dtype=np.int64)
    q_im = np.zeros_like(q_re)
    h_re = np.full((tones, fixed.ANTENNAS), 32767, dtype=np.int64)
    c_re, c_im = fixed.coefficients(h_re, h_re, q_re, q_im)
    assert np.all(c_re == fixed.MANTISSA_MAX) and np.all(c_im == fixed.MANTISSA_MAX)

    captured = 768 * 4 * 2 * fixed.MANTISSA_MAX ** 2
    total = 768 * 32 * 2 * 32767 ** 2
    assert captured < 1 << 47
    assert 0 < 4 * captured - total < 1 << 49
    assert fixed.residual(h_re, h_re, c_re, c_im) == (total, 0)


def test_residual_low_level_exact():
    rng = np.random.default_rng(25)
    tones = 32
    q_re, q_im = random_basis(rng)
    h_re = rng.integers(-3, 4, size=(tones, fixed.ANTENNAS))
    h_im = rng.integers(-3, 4, size=(tones, fixed.ANTENNAS))
    h_re[0] = 0
    h_im[0] = 0

    # integer reference, one tone and coefficient at a time
    total = 0
    captured = 0
    for t in range(tones):
        for a in range(fixed.ANTENNAS):
            total += int(h_re[t, a]) ** 2 + int(h_im[t, a]) ** 2
        for k in range(fixed.VECTORS):
            dot_re = sum(int(q_re[a, k]) * int(h_re[t, a]) + int(q_im[a, k]) * int(h_im[t, a])
                         for a in range(fixed.ANTENNAS))
            dot_im = sum(int(q_re[a, k]) * int(h_im[t, a]) - int(q_im[a, k]) * int(h_re[t, a])
                         for a in range(fixed.ANTENNAS))
            c_re = reference_round(dot_re, 17)
            c_im = reference_round(dot_im, 17)
            captured += c_re * c_re + c_im * c_im
    expect = (total, max(0, total - 4 * captured))

    c_re, c_im = fixed.coefficients(h_re, h_im, q_re, q_im)
    assert fixed.residual(h_re, h_im, c_re, c_im) == expect
    assert total < 10 ** 4 and expect[1] > 0
    assert fixed.residual(h_re[:1], h_im[:1], c_re[:1], c_im[:1]) == (0, 0)

    # one LSB on one antenna rounds every c to zero
    one = np.zeros((1, fixed.ANTENNAS), dtype=np.int64)
    one[0, 5] = 1
    c_re, c_im = fixed.coefficients(one, 0 * one, q_re, q_im)
    assert not c_re.any() and not c_im.any()
    assert fixed.residual(one, 0 * one, c_re, c_im) == (1, 1)
