"""Bit-exact integer model of the stream and update arithmetic."""

import numpy as np

ANTENNAS = 32
VECTORS = 4
LANES_COV = 6
ENTRIES = ANTENNAS * (ANTENNAS + 1) // 2
ENTRIES_PER_LANE = ENTRIES // LANES_COV
MANTISSA_MAX = (1 << 17) - 1
SAMPLE_MAX = (1 << 15) - 1
BASIS_ONE = 1 << 16
EXPONENT_MAX = 63
DEGENERATE_NORM = 64
BLOCK_TARGET_BITS = 14
RSQRT_INDEX_SHIFT = 9

# ENTRY ORDER
ENTRY_ROW = np.array([i for i in range(ANTENNAS) for j in range(i, ANTENNAS)])
ENTRY_COL = np.array([j for i in range(ANTENNAS) for j in range(i, ANTENNAS)])
ENTRY_INDEX = np.full((ANTENNAS, ANTENNAS), -1, dtype=np.int64)
ENTRY_INDEX[ENTRY_ROW, ENTRY_COL] = np.arange(ENTRIES)


def round_shift(value, shift):
    """Arithmetic shift right with round half up; a negative shift is exact."""
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        if shift <= 0:
            return value << (-shift)
        return (value + (1 << (shift - 1))) >> shift
    if shift <= 0:
        return int(value) << (-shift)
    return (int(value) + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    return np.clip(value, -limit, limit)


def bit_length(value):
    return int(abs(int(value))).bit_length()


# SEQUENCE REMOVAL AND AVERAGING
def ls_estimate(x_re, x_im, s_re, s_im):
    """x times conj(s), s in Q1.15, rounded and saturated to 16 bits."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    s_re = np.asarray(s_re, dtype=np.int64)
    s_im = np.asarray(s_im, dtype=np.int64)
    h_re = round_shift(x_re * s_re + x_im * s_im, 15)
    h_im = round_shift(x_im * s_re - x_re * s_im, 15)
    return saturate(h_re, SAMPLE_MAX), saturate(h_im, SAMPLE_MAX)


def average_groups(h_re, h_im):
    """Sum of four tones halved with rounding: 17-bit, twice the mean.

    h arrays are (tones, antennas); the result is (tones // 4, antennas)."""
    tones = h_re.shape[0]
    g_re = h_re.reshape(tones // 4, 4, -1).sum(axis=1)
    g_im = h_im.reshape(tones // 4, 4, -1).sum(axis=1)
    return round_shift(g_re, 1), round_shift(g_im, 1)


# COVARIANCE
def partial_sums(g_re, g_im):
    """Exact S(i, j) = sum over groups of g_i conj(g_j), entry order."""
    a_re = g_re[:, ENTRY_ROW]
    a_im = g_im[:, ENTRY_ROW]
    b_re = g_re[:, ENTRY_COL]
    b_im = g_im[:, ENTRY_COL]
    s_re = (a_re * b_re + a_im * b_im).sum(axis=0)
    s_im = (a_im * b_re - a_re * b_im).sum(axis=0)
    limit = 1 << 41
    assert np.all(np.abs(s_re) < limit) and np.all(np.abs(s_im) < limit)
    return s_re, s_im


def component_max(re, im):
    return int(max(np.abs(re).max(initial=0), np.abs(im).max(initial=0)))


def fold(state, s_re, s_im, lam):
    """R = lam R + S in block floating point; returns the new state.

    state is a dict with valid, exponent, max_r, m_re, m_im (528 each)."""
    if state["valid"]:
        exponent = state["exponent"]
        max_r = state["max_r"]
        m_re = np.asarray(state["m_re"], dtype=np.int64)
        m_im = np.asarray(state["m_im"], dtype=np.int64)
    else:
        exponent = 0
        max_r = 0
        m_re = np.zeros(ENTRIES, dtype=np.int64)
        m_im = np.zeros(ENTRIES, dtype=np.int64)

    max_s = component_max(s_re, s_im)
    bound = (((lam * max_r) << exponent) >> 17) + max_s
    new_exponent = min(EXPONENT_MAX, max(0, bound.bit_length() - 17))

    shift_r = new_exponent - exponent + 17
    new_re = np.array([round_shift(lam * int(v), shift_r) + round_shift(int(s), new_exponent)
                       for v, s in zip(m_re, s_re)], dtype=np.int64)
    new_im = np.array([round_shift(lam * int(v), shift_r) + round_shift(int(s), new_exponent)
                       for v, s in zip(m_im, s_im)], dtype=np.int64)
    new_re = saturate(new_re, MANTISSA_MAX)
    new_im = saturate(new_im, MANTISSA_MAX)
    return {
        "valid": True,
        "exponent": new_exponent,
        "max_r": component_max(new_re, new_im),
        "m_re": new_re,
        "m_im": new_im,
    }


def full_matrix(m_re, m_im):
    """Hermitian 32x32 integer matrix from the upper triangle."""
    r_re = np.zeros((ANTENNAS, ANTENNAS), dtype=np.int64)
    r_im = np.zeros((ANTENNAS, ANTENNAS), dtype=np.int64)
    r_re[ENTRY_ROW, ENTRY_COL] = m_re
    r_im[ENTRY_ROW, ENTRY_COL] = m_im
    r_re[ENTRY_COL, ENTRY_ROW] = m_re
    r_im[ENTRY_COL, ENTRY_ROW] = -np.asarray(m_im)
    return r_re, r_im


# RECIPROCAL SQUARE ROOT
def _rsqrt_table():
    table = {}
    for index in range(1 << (16 - RSQRT_INDEX_SHIFT - 2), 1 << (16 - RSQRT_INDEX_SHIFT)):
        centre = (index + 0.5) * (1 << RSQRT_INDEX_SHIFT) / float(1 << 14)
        table[index] = int(round(BASIS_ONE / np.sqrt(centre)))
    return table


RSQRT_TABLE = _rsqrt_table()


def rsqrt(norm):
    """Returns (y, p) with y ~ 2^16 / sqrt(norm / 4^p) in [2^15, 2^16]."""
    assert norm > 0
    p = (int(norm).bit_length() - 1) // 2
    f = int(norm) >> (2 * p - 14) if 2 * p >= 14 else int(norm) << (14 - 2 * p)
    y0 = RSQRT_TABLE[f >> RSQRT_INDEX_SHIFT]
    t = round_shift(y0 * y0, 16)
    u = round_shift(f * t, 14)
    v = (3 * BASIS_ONE - u + 1) >> 1
    y1 = round_shift(y0 * v, 16)
    return y1, p


# UPDATE ENGINE
def block_normalize(v_re, v_im):
    longest = max(bit_length(np.abs(v_re).max()), bit_length(np.abs(v_im).max()))
    if longest == 0:
        return np.zeros_like(v_re), np.zeros_like(v_im)
    shift = longest - BLOCK_TARGET_BITS
    return round_shift(v_re, shift), round_shift(v_im, shift)


def fallback_column(q_re, q_im, k):
    """Unit vector for a degenerate column, far from the columns before it."""
    for step in range(8):
        antenna = (k + 4 * step) % ANTENNAS
        weight = sum(int(q_re[antenna, j]) ** 2 + int(q_im[antenna, j]) ** 2 for j in range(k))
        if weight <= (BASIS_ONE * BASIS_ONE) >> 1:
            break
    else:
        antenna = k
    w_re = np.zeros(ANTENNAS, dtype=np.int64)
    w_im = np.zeros(ANTENNAS, dtype=np.int64)
    w_re[antenna] = 1 << (BLOCK_TARGET_BITS - 1)
    return w_re, w_im


def orthogonalize(w_re, w_im, q_re, q_im, k):
    for j in range(k):
        c_re = int((q_re[:, j] * w_re + q_im[:, j] * w_im).sum())
        c_im = int((q_re[:, j] * w_im - q_im[:, j] * w_re).sum())
        c_re = int(saturate(round_shift(c_re, 16), MANTISSA_MAX))
        c_im = int(saturate(round_shift(c_im, 16), MANTISSA_MAX))
        w_re = saturate(w_re - round_shift(q_re[:, j] * c_re - q_im[:, j] * c_im, 16), MANTISSA_MAX)
        w_im = saturate(w_im - round_shift(q_re[:, j] * c_im + q_im[:, j] * c_re, 16), MANTISSA_MAX)
    return w_re, w_im


def normalize(col_re, col_im):
    norm = int((col_re * col_re + col_im * col_im).sum())
    y, p = rsqrt(norm)
    return round_shift(col_re * y, p), round_shift(col_im * y, p)


def gram_schmidt(w_re, w_im, passes=2):
    """Modified Gram-Schmidt of the block-normalized columns, Q2.16 out.

    The first pass leaves rounding errors of a few LSB of w in a column. When
    the column is itself only a few hundred LSB long (a covariance of rank
    below four), normalization scales them up to a loss of orthogonality of
    tens of percent, so the Q2.16 column is orthogonalized and normalized
    once more. Returns (q_re, q_im, fallbacks)."""
    q_re = np.zeros((ANTENNAS, VECTORS), dtype=np.int64)
    q_im = np.zeros((ANTENNAS, VECTORS), dtype=np.int64)
    fallbacks = 0
    for k in range(VECTORS):
        col_re, col_im = orthogonalize(w_re[:, k], w_im[:, k], q_re, q_im, k)
        norm = int((col_re * col_re + col_im * col_im).sum())
        if norm < DEGENERATE_NORM:
            fallbacks += 1
            col_re, col_im = fallback_column(q_re, q_im, k)
            col_re, col_im = orthogonalize(col_re, col_im, q_re, q_im, k)
        col_re, col_im = normalize(col_re, col_im)
        for _ in range(passes - 1):
            col_re, col_im = orthogonalize(col_re, col_im, q_re, q_im, k)
            col_re, col_im = normalize(col_re, col_im)
        q_re[:, k], q_im[:, k] = col_re, col_im
    return q_re, q_im, fallbacks


def update(m_re, m_im, q_re, q_im, iterations, passes=2):
    """Orthogonal iteration from the previous basis, fixed count."""
    r_re, r_im = full_matrix(m_re, m_im)
    q_re = np.asarray(q_re, dtype=np.int64)
    q_im = np.asarray(q_im, dtype=np.int64)
    fallbacks = 0
    for _ in range(iterations):
        v_re = r_re @ q_re - r_im @ q_im
        v_im = r_re @ q_im + r_im @ q_re
        w_re, w_im = block_normalize(v_re, v_im)
        q_re, q_im, count = gram_schmidt(w_re, w_im, passes)
        fallbacks += count
    return q_re, q_im, fallbacks


# PROJECTION
def coefficients(h_re, h_im, q_re, q_im):
    """c = Q^H h per tone in units of 2 LSB of h, (tones, 4) each."""
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    c_re = h_re @ q_re + h_im @ q_im
    c_im = h_im @ q_re - h_re @ q_im
    c_re = saturate(round_shift(c_re, 17), MANTISSA_MAX)
    c_im = saturate(round_shift(c_im, 17), MANTISSA_MAX)
    return c_re, c_im


def project(h_re, h_im, q_re, q_im):
    """p = Q Q^H h per tone; h is (tones, antennas), Q is (antennas, 4)."""
    c_re, c_im = coefficients(h_re, h_im, q_re, q_im)
    p_re = c_re @ q_re.T - c_im @ q_im.T
    p_im = c_re @ q_im.T + c_im @ q_re.T
    return saturate(round_shift(p_re, 15), SAMPLE_MAX), saturate(round_shift(p_im, 15), SAMPLE_MAX)


# RESIDUAL ENERGY
ENERGY_BITS = 46
COEFFICIENT_ENERGY_BITS = 47
COEFFICIENT_WEIGHT = 4                  # c counts 2 LSB of h


def energy(h_re, h_im):
    """E_h, the exact sum of h_re^2 + h_im^2 over every tone and antenna."""
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    total = int((h_re * h_re).sum() + (h_im * h_im).sum())
    assert total < 1 << ENERGY_BITS
    return total


def residual(h_re, h_im, c_re=None, c_im=None):
    """(E_h, E_res) with E_res = max(0, E_h - 4 E_c); no c means warm-up.

    The difference is negative when rounding of c or a basis longer than
    unit length makes 4 E_c exceed E_h, so it is clamped at zero."""
    total = energy(h_re, h_im)
    if c_re is None:
        return total, total
    c_re = np.asarray(c_re, dtype=np.int64)
    c_im = np.asarray(c_im, dtype=np.int64)
    captured = int((c_re * c_re).sum() + (c_im * c_im).sum())
    assert captured < 1 << COEFFICIENT_ENERGY_BITS
    return total, max(0, total - COEFFICIENT_WEIGHT * captured)


def basis_word(value):
    """Q2.16 basis component as a Q1.15 link or register word."""
    return int(saturate(round_shift(int(value), 1), SAMPLE_MAX))


# CHAIN PARAMETERS
# Chosen from the NMSE runs recorded in runs/model-experiment/README.md.
LAMBDA = 98304                  # Q0.17, 0.75
ITERATIONS = 3                  # orthogonal iterations per update
WARMUP = 1                      # accepted occasions sent as LS


def dft_basis(columns=(0, 8, 16, 24)):
    """q[a][k] = round(2^16 exp(j 2 pi a m_k / 32) / sqrt(32)) as (q_re, q_im)."""
    antenna = np.arange(ANTENNAS)[:, None]
    column = np.asarray(columns)[None, :]
    value = BASIS_ONE * np.exp(2j * np.pi * antenna * column / ANTENNAS) / np.sqrt(ANTENNAS)
    return np.rint(value.real).astype(np.int64), np.rint(value.imag).astype(np.int64)


INITIAL_BASIS = dft_basis()
