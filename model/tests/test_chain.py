import numpy as np
import pytest

from wrasse import channel, fixed, floatref
from wrasse.chain import ABANDON, LOST, SKIP, UPDATE, Chain

TONES = 128


def occasions(user, count, **options):
    s_re, s_im = channel.sequence_table(1, TONES)
    source = channel.UserChannel(user, tones=TONES, **options)
    for _ in range(count):
        x_re, x_im, truth, clipped = source.receive(s_re[user], s_im[user])
        assert clipped == 0
        yield x_re, x_im, s_re[user], s_im[user], truth


def test_warmup_sends_ls_then_projects_on_previous_basis():
    chain = Chain(warmup=2, users=1)
    previous = fixed.INITIAL_BASIS
    for n, (x_re, x_im, s_re, s_im, _) in enumerate(occasions(5, 5)):
        h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re[:, None], s_im[:, None])
        result = chain.symbol(0, x_re, x_im, s_re, s_im)
        assert result.count == n and result.updates == n + 1
        assert result.is_ls == (n < 2)
        if n < 2:
            assert np.array_equal(result.out_re, h_re) and np.array_equal(result.out_im, h_im)
        else:
            p_re, p_im = fixed.project(h_re, h_im, *previous)
            assert np.array_equal(result.out_re, p_re) and np.array_equal(result.out_im, p_im)
        previous = result.basis


def test_dropped_symbol_changes_nothing():
    chain = Chain(users=2)
    data = list(occasions(7, 3))
    chain.symbol(1, *data[0][:4])
    state = chain.users[1]
    before = (dict(state.store), state.q_re.copy(), state.accepted, state.updates)

    dropped = chain.symbol(1, *data[1][:4], accepted=False)
    assert dropped.basis is None and not dropped.is_ls
    assert state.accepted == before[2] and state.updates == before[3]
    assert np.array_equal(state.q_re, before[1])
    assert np.array_equal(state.store["m_re"], before[0]["m_re"])
    assert state.store["exponent"] == before[0]["exponent"]

    # the next accepted symbol sees the same state as without the drop
    other = Chain(users=2)
    other.symbol(1, *data[0][:4])
    a = chain.symbol(1, *data[2][:4])
    b = other.symbol(1, *data[2][:4])
    assert np.array_equal(a.out_re, b.out_re) and np.array_equal(a.basis[0], b.basis[0])


def test_reinitialize_restarts_user():
    chain = Chain(users=3)
    data = list(occasions(9, 3))
    for item in data[:2]:
        chain.symbol(2, *item[:4])
    chain.reinitialize(2)
    state = chain.users[2]
    assert not state.store["valid"] and state.accepted == 0 and state.updates == 0
    assert np.array_equal(state.q_re, fixed.INITIAL_BASIS[0])

    fresh = Chain(users=3)
    a = chain.symbol(2, *data[2][:4])
    b = fresh.symbol(2, *data[2][:4])
    assert a.is_ls and a.count == 0
    assert np.array_equal(a.basis[0], b.basis[0]) and np.array_equal(a.basis[1], b.basis[1])


def test_users_are_independent():
    chain = Chain(users=4)
    data = list(occasions(3, 2))
    chain.symbol(0, *data[0][:4])
    chain.symbol(0, *data[1][:4])
    untouched = chain.users[3]
    assert untouched.accepted == 0 and np.array_equal(untouched.q_re, fixed.INITIAL_BASIS[0])


def test_fixed_follows_float():
    chain = Chain(users=1)
    reference = floatref.FloatUser(fixed.LAMBDA, fixed.ITERATIONS, fixed.WARMUP,
                                   (fixed.INITIAL_BASIS[0] + 1j * fixed.INITIAL_BASIS[1])
                                   / fixed.BASIS_ONE)
    errors = []
    for x_re, x_im, s_re, s_im, truth in occasions(11, 8):
        result = chain.symbol(0, x_re, x_im, s_re, s_im)
        estimate, is_ls = reference.symbol(x_re + 1j * x_im, s_re + 1j * s_im)
        assert is_ls == result.is_ls
        fixed_error = (np.abs(result.out_re + 1j * result.out_im - truth) ** 2).sum()
        float_error = (np.abs(estimate - truth) ** 2).sum()
        errors.append(10 * np.log10(fixed_error / float_error))
    assert max(abs(e) for e in errors) < 0.05



def test_energy_and_residual_every_symbol():
    chain = Chain(warmup=1, users=2)
    previous = fixed.INITIAL_BASIS
    for n, (x_re, x_im, s_re, s_im, _) in enumerate(occasions(6, 4)):
        h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re[:, None], s_im[:, None])
        total = fixed.energy(h_re, h_im)
        accepted = n != 2
        result = chain.symbol(1, x_re, x_im, s_re, s_im, accepted=accepted)
        assert result.energy == total > 0
        if n == 0:
            # warm-up: the lanes compute no c
            assert result.is_ls and result.residual == total
        else:
            c_re, c_im = fixed.coefficients(h_re, h_im, *previous)
            assert result.residual == fixed.residual(h_re, h_im, c_re, c_im)[1]

            # at 0 dB SNR about 28/32 of the noise, 44% of E_h, lies outside
            assert 0.35 < result.residual / total < 0.55
        if accepted:
            previous = result.basis


def run_with(outcomes, user=4, warmup=1):
    """Symbols of one user with the given update outcomes, results and states after each."""
    chain = Chain(warmup=warmup, users=8)
    data = list(occasions(13, len(outcomes)))
    results, states = [], []
    for item, outcome in zip(data, outcomes):
        results.append(chain.symbol(user, *item[:4], outcome=outcome))
        state = chain.users[user]
        states.append((dict(state.store), state.q_re.copy(), state.q_im.copy(),
                       state.accepted, state.updates))
    return chain, data, results, states


@pytest.mark.parametrize("outcome", [SKIP, ABANDON])
def test_skip_and_abandon_keep_basis_and_fold(outcome):
    _, data, results, states = run_with([UPDATE, outcome, UPDATE])
    _, _, plain, plain_states = run_with([UPDATE, UPDATE, UPDATE])

    # the fold stands, the basis and the commit count do not move
    kept = results[1]
    assert kept.outcome == outcome and kept.basis is None and kept.updates == 0
    store, q_re, q_im, accepted, updates = states[1]
    assert np.array_equal(q_re, results[0].basis[0]) and np.array_equal(q_im, results[0].basis[1])
    assert accepted == 2 and updates == 1
    assert np.array_equal(store["m_re"], plain_states[1][0]["m_re"])
    assert np.array_equal(store["m_im"], plain_states[1][0]["m_im"])
    assert store["exponent"] == plain_states[1][0]["exponent"] and store["valid"]

    # the next symbol projects on the older basis and updates from it
    x_re, x_im, s_re, s_im, _ = data[2]
    h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re[:, None], s_im[:, None])
    p_re, p_im = fixed.project(h_re, h_im, *results[0].basis)
    after = results[2]
    assert np.array_equal(after.out_re, p_re) and np.array_equal(after.out_im, p_im)
    assert not np.array_equal(after.out_re, plain[2].out_re)
    assert after.count == 2 and after.updates == 2
    store = states[2][0]
    q_re, q_im, _ = fixed.update(store["m_re"], store["m_im"], *results[0].basis,
                                 fixed.ITERATIONS)
    assert np.array_equal(after.basis[0], q_re) and np.array_equal(after.basis[1], q_im)


def test_lost_fold_restarts_user_at_next_symbol():
    chain, data, results, states = run_with([UPDATE, LOST], warmup=0)
    lost = results[1]
    assert lost.outcome == LOST and lost.basis is None
    store, _, _, accepted, _ = states[1]
    assert not store["valid"] and accepted == 2

    # another user's symbol leaves the restart pending
    chain.symbol(5, *data[0][:4])
    assert chain.users[4].accepted == 2

    # the restart comes before the projection of the user's next symbol
    more = list(occasions(13, 3))[2]
    result = chain.symbol(4, *more[:4])
    h_re, h_im = fixed.ls_estimate(more[0], more[1], more[2][:, None], more[3][:, None])
    p_re, p_im = fixed.project(h_re, h_im, *fixed.INITIAL_BASIS)
    assert result.count == 0 and result.updates == 1
    assert np.array_equal(result.out_re, p_re) and np.array_equal(result.out_im, p_im)
    fresh = Chain(warmup=0, users=8).symbol(4, *more[:4])
    assert np.array_equal(result.basis[0], fresh.basis[0])
    assert np.array_equal(result.basis[1], fresh.basis[1])


def test_lost_fold_restarts_on_a_dropped_symbol():
    chain, data, _, _ = run_with([UPDATE, LOST])
    dropped = chain.symbol(4, *data[0][:4], accepted=False)
    assert dropped.count == 0 and dropped.is_ls and chain.users[4].accepted == 0


def test_unknown_outcome_is_refused():
    chain = Chain(users=1)
    item = next(occasions(2, 1))
    with pytest.raises(ValueError):
        chain.symbol(0, *item[:4], outcome="late")
