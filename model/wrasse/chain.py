"""Bit-exact estimator chain per user port, sequenced as in the RTL."""

from dataclasses import dataclass

import numpy as np

from . import fixed

# UPDATE OUTCOMES
UPDATE = "update"           # fold, update, commit, basis frame
SKIP = "skip"               # engine busy or its crossing held at the end of the fold
ABANDON = "abandon"         # clk_upd reset while the update is in flight
LOST = "lost"               # clk_dp reset in the fold or the commit
OUTCOMES = (UPDATE, SKIP, ABANDON, LOST)


@dataclass
class SymbolResult:
    out_re: np.ndarray          # (tones, antennas) 16-bit words sent
    out_im: np.ndarray
    is_ls: bool                 # warm-up bypass, H0 bit 8
    count: int                  # accepted occasions before this symbol, H2
    basis: tuple = None         # (q_re, q_im) committed after the fold
    updates: int = 0            # bases committed for the user, basis frame H2
    fallbacks: int = 0
    outcome: str = None         # update outcome of an accepted symbol
    energy: int = 0             # E_h, trailer R0 to R2
    residual: int = 0           # E_res, trailer R4 to R6


class UserState:
    def __init__(self, initial_basis):
        self.initial_basis = initial_basis
        self.reinitialize()

    def reinitialize(self):
        self.store = {"valid": False, "exponent": 0, "max_r": 0,
                      "m_re": np.zeros(fixed.ENTRIES, dtype=np.int64),
                      "m_im": np.zeros(fixed.ENTRIES, dtype=np.int64)}
        self.q_re = np.array(self.initial_basis[0], dtype=np.int64)
        self.q_im = np.array(self.initial_basis[1], dtype=np.int64)
        self.accepted = 0
        self.updates = 0
        self.pending = False    # left invalid, restarts at its next symbol


class Chain:
    """Every user port of one unit.

    The projection of a symbol uses the basis committed before its header.
    An accepted symbol is folded, and its outcome decides the rest: the
    update runs from the committed basis and commits before the next symbol
    of any user, or it is skipped or abandoned and the basis stays, or the
    fold is lost and the user restarts at its next symbol. A dropped symbol
    changes no state."""

    def __init__(self, lam=None, iterations=None, warmup=None, initial_basis=None, users=64,
                 update=fixed.update):
        self.lam = fixed.LAMBDA if lam is None else lam
        self.iterations = fixed.ITERATIONS if iterations is None else iterations
        self.warmup = [fixed.WARMUP if warmup is None else warmup] * users
        basis = fixed.INITIAL_BASIS if initial_basis is None else initial_basis
        self.users = [UserState(basis) for _ in range(users)]
        self.update = update

    def reinitialize(self, user):
        self.users[user].reinitialize()

    def symbol(self, user, x_re, x_im, s_re, s_im, accepted=True, outcome=UPDATE):
        """x arrays are (tones, antennas), s arrays (tones,), all integers."""
        if outcome not in OUTCOMES:
            raise ValueError(f"unknown update outcome {outcome!r}")
        state = self.users[user]
        if state.pending:
            state.reinitialize()
        h_re, h_im = fixed.ls_estimate(x_re, x_im,
                                       np.asarray(s_re)[:, None], np.asarray(s_im)[:, None])

        # PROJECTION ON THE COMMITTED BASIS
        count = min(state.accepted, 0xFFFF)
        bypass = state.accepted < self.warmup[user]
        if bypass:
            out_re, out_im = h_re, h_im
            energy, residual = fixed.residual(h_re, h_im)
        else:
            out_re, out_im = fixed.project(h_re, h_im, state.q_re, state.q_im)
            c_re, c_im = fixed.coefficients(h_re, h_im, state.q_re, state.q_im)
            energy, residual = fixed.residual(h_re, h_im, c_re, c_im)
        result = SymbolResult(out_re, out_im, bypass, count, energy=energy, residual=residual)
        if not accepted:
            return result
        result.outcome = outcome

        # The accepted count moves when the fold starts, so a lost fold
        # counts too until the restart clears it.
        state.accepted += 1
        if outcome == LOST:
            state.store = dict(state.store, valid=False)
            state.pending = True
            return result

        # FOLD
        g_re, g_im = fixed.average_groups(h_re, h_im)
        s_re_sum, s_im_sum = fixed.partial_sums(g_re, g_im)
        state.store = fixed.fold(state.store, s_re_sum, s_im_sum, self.lam)
        if outcome != UPDATE:
            return result

        # UPDATE AND COMMIT
        q_re, q_im, fallbacks = self.update(state.store["m_re"], state.store["m_im"],
                                             state.q_re, state.q_im, self.iterations)
        state.q_re, state.q_im = q_re, q_im
        state.updates += 1
        result.basis = (q_re, q_im)
        result.updates = state.updates
        result.fallbacks = fallbacks
        return result
