#!/usr/bin/env python3
"""NMSE per occasion of LS, fixed-point and floating-point projection."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# one BLAS thread per worker process, the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np                                                     # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

from wrasse import channel, fixed, floatref                # noqa: E402
from wrasse.chain import Chain                                         # noqa: E402


def to_complex(q_re, q_im):
    return (np.asarray(q_re) + 1j * np.asarray(q_im)) / fixed.BASIS_ONE


def nmse(estimate, truth):
    return float((np.abs(estimate - truth) ** 2).sum() / (np.abs(truth) ** 2).sum())


def run_user(job):
    """One user over every occasion; returns per-occasion NMSE rows."""
    user, settings = job
    if settings["basis"] == "fixed":
        basis = fixed.INITIAL_BASIS
    else:
        basis = candidate_basis(settings["basis"])
    passes = 1 if settings["update"] == "single" else 2

    def update(m_re, m_im, q_re, q_im, iterations):
        return fixed.update(m_re, m_im, q_re, q_im, iterations, passes=passes)

    link = Chain(settings["lam"], settings["iterations"], settings["warmup"], basis, users=1,
                 update=update)
    reference = floatref.FloatUser(settings["lam"], settings["iterations"], settings["warmup"],
                                   to_complex(*basis))
    step = settings["step"] if user in settings["step_users"] else None
    source = channel.UserChannel(user, seed=settings["seed"], tones=settings["tones"],
                                 step_occasion=step, step_db=settings["step_db"],
                                 move=settings["move"], snr_db=settings["snr_db"])
    seq_re, seq_im = channel.sequence_table(settings["seed"], settings["tones"])
    s_re = seq_re[user % channel.SEQUENCES]
    s_im = seq_im[user % channel.SEQUENCES]
    s = s_re + 1j * s_im

    rows = []
    energies = []
    peak = 0
    clipped = 0
    for _ in range(settings["occasions"]):
        x_re, x_im, truth, clips = source.receive(s_re, s_im)
        clipped += clips
        peak = max(peak, int(np.abs(x_re).max()), int(np.abs(x_im).max()))

        # project inside warm-up as well, to pick the warm-up count
        h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re[:, None], s_im[:, None])
        p_re, p_im = fixed.project(h_re, h_im, link.users[0].q_re, link.users[0].q_im)
        projected_float = floatref.project(floatref.ls_estimate(x_re + 1j * x_im, s), reference.q)

        energies.append(residual_row(h_re, h_im, link.users[0].q_re, link.users[0].q_im,
                                     x_re + 1j * x_im, s, reference.q))
        result = link.symbol(0, x_re, x_im, s_re, s_im)
        energies[-1][:2] = result.energy, result.residual
        estimate, _ = reference.symbol(x_re + 1j * x_im, s)
        rows.append((nmse(h_re + 1j * h_im, truth),
                     nmse(result.out_re + 1j * result.out_im, truth),
                     nmse(estimate, truth),
                     nmse(p_re + 1j * p_im, truth),
                     nmse(projected_float, truth),
                     result.fallbacks))
    return np.array(rows), peak, clipped, np.array(energies)


def residual_row(h_re, h_im, q_re, q_im, x, s, q_float):
    """Residual figures of one symbol; the chain fills in its E_h and E_res.

    Columns: E_h, E_res (chain), float E_h and residual on the float basis,
    then on the fixed basis in float64 the difference E_h - ||U^H h||^2,
    the true residual ||h - U U^H h||^2 and the largest |U^H U - I| entry."""
    h = h_re + 1j * h_im
    u = to_complex(q_re, q_im)
    y = h @ np.conj(u)
    total = float((np.abs(h) ** 2).sum())
    difference = total - float((np.abs(y) ** 2).sum())
    true_residual = float((np.abs(h - y @ u.T) ** 2).sum())
    departure = float(np.abs(np.conj(u.T) @ u - np.eye(fixed.VECTORS)).max())
    h_float = floatref.ls_estimate(x, s)
    float_residual = float((np.abs(h_float - floatref.project(h_float, q_float)) ** 2).sum())
    return [0, 0, float((np.abs(h_float) ** 2).sum()), float_residual, difference,
            true_residual, departure]


CANDIDATE_BASES = ("dft", "antenna-spread", "antenna-adjacent")


def candidate_basis(name):
    """Q2.16 (q_re, q_im) of a candidate initial basis."""
    antenna = np.arange(fixed.ANTENNAS)[:, None]
    q_re = np.zeros((fixed.ANTENNAS, fixed.VECTORS), dtype=np.int64)
    q_im = np.zeros((fixed.ANTENNAS, fixed.VECTORS), dtype=np.int64)
    if name == "dft":
        column = 8 * np.arange(fixed.VECTORS)[None, :]
        value = fixed.BASIS_ONE * np.exp(2j * np.pi * antenna * column / 32) / np.sqrt(32)
        return np.rint(value.real).astype(np.int64), np.rint(value.imag).astype(np.int64)
    if name == "antenna-spread":
        q_re[8 * np.arange(fixed.VECTORS), np.arange(fixed.VECTORS)] = fixed.BASIS_ONE
        return q_re, q_im
    if name == "antenna-adjacent":
        q_re[np.arange(fixed.VECTORS), np.arange(fixed.VECTORS)] = fixed.BASIS_ONE
        return q_re, q_im
    raise ValueError(f"unknown basis {name}")


def run(settings, workers):
    jobs = [(user, settings) for user in settings["user_list"]]
    with ProcessPoolExecutor(max_workers=workers) as pool:
        outcome = list(pool.map(run_user, jobs))
    rows = np.stack([o[0] for o in outcome])
    energies = np.stack([o[3] for o in outcome])
    return rows, max(o[1] for o in outcome), sum(o[2] for o in outcome), energies


def db(value):
    return 10 * np.log10(value)


def make_settings(lam=None, iterations=None, warmup=None, basis="fixed", users=8, occasions=30,
                  tones=channel.TONES, seed=1, step=None, step_users=0, step_db=-30.0,
                  move=False, snr_db=0.0, update="fixed"):
    user_list = list(range(users))
    return {
        "lam": fixed.LAMBDA if lam is None else lam,
        "iterations": fixed.ITERATIONS if iterations is None else iterations,
        "warmup": fixed.WARMUP if warmup is None else warmup,
        "basis": basis,
        "occasions": occasions,
        "tones": tones,
        "seed": seed,
        "step": None if step is None else step - 1,
        "step_users": user_list[:step_users],
        "step_db": step_db,
        "move": move,
        "snr_db": snr_db,
        "update": update,
        "user_list": user_list,
    }


def commit_name():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, cwd=Path(__file__).parent).stdout.strip()
    except OSError:
        return "unknown"


TARGET_OCCASION = 20
TARGET_GAIN_DB = 6.0
TARGET_MATCH_DB = 0.3


def table(rows, title):
    mean = rows.mean(axis=0)
    lines = [f"{title} ({rows.shape[0]} users), NMSE in dB, mean over users",
             "occ      LS   fixed   float  fix-flt  proj-fix  proj-flt  fallbacks"]
    for n, row in enumerate(mean):
        lines.append(f"{n + 1:3d} {db(row[0]):7.2f} {db(row[1]):7.2f} {db(row[2]):7.2f} "
                     f"{db(row[1]) - db(row[2]):8.3f} {db(row[3]):9.2f} {db(row[4]):9.2f} "
                     f"{int(rows[:, n, 5].sum()):10d}")
    return lines


def report(settings, rows, peak, clipped, elapsed):
    """Returns the report lines and whether every target was met."""
    lines = [f"commit {commit_name()}  users {len(settings['user_list'])}  "
             f"tones {settings['tones']}  lambda {settings['lam']} "
             f"({settings['lam'] / 131072:.6f})  iterations {settings['iterations']}  "
             f"warmup {settings['warmup']}  basis {settings['basis']}  seed {settings['seed']}",
             f"SNR {settings['snr_db']:.0f} dB  update {settings['update']}"]
    if settings["step"] is not None:
        lines.append(f"step of {settings['step_db']:.0f} dB at occasion {settings['step'] + 1} "
                     f"for {len(settings['step_users'])} users, directions "
                     f"{'drawn again' if settings['move'] else 'kept'}")
    lines.append(f"peak |sample| {peak}  clipped {clipped}  time {elapsed:.1f} s")
    met = clipped == 0
    if clipped:
        lines.append("FAIL samples clipped")

    # OCCASION TARGETS
    lines += [""] + table(rows, "all users")
    if settings["occasions"] >= TARGET_OCCASION:
        mean = db(rows[:, TARGET_OCCASION - 1, :3].mean(axis=0))
        gain = mean[0] - mean[1]
        match = abs(mean[1] - mean[2])
        good = gain >= TARGET_GAIN_DB and match <= TARGET_MATCH_DB
        met = met and good
        lines.append(f"{'PASS' if good else 'FAIL'} occasion {TARGET_OCCASION}: LS {mean[0]:.2f} dB, "
                     f"fixed {mean[1]:.2f} dB, float {mean[2]:.2f} dB, fixed {gain:.2f} dB below LS, "
                     f"{match:.3f} dB from float")

    # POWER STEP
    count = len(settings["step_users"])
    if count and settings["step"] is not None:
        step_rows = rows[:count]
        lines += [""] + table(step_rows, "step users")
        gap = np.abs(db(step_rows[:, :, 1].mean(axis=0)) - db(step_rows[:, :, 2].mean(axis=0)))
        after = gap[settings["step"]:]
        outside = np.nonzero(after > TARGET_MATCH_DB)[0]
        settled = 0 if outside.size == 0 else int(outside[-1]) + 1
        good = settled < after.size
        met = met and good
        lines.append(f"{'PASS' if good else 'FAIL'} step: fixed within {TARGET_MATCH_DB} dB of float "
                     f"from {settled} occasions after the step on, largest gap after the step "
                     f"{after.max():.3f} dB")
    return lines, met


RESIDUAL_SNR_DB = (0.0, 10.0, 20.0, 30.0)
SPEC_DEPARTURE = 0.0005


def residual_study(args):
    """Fixed against float residual at the target occasion, per SNR.

    Returns the report lines, whether the target was met and the figures."""
    lines = [f"commit {commit_name()}  users {args.users}  tones {args.tones}  seed {args.seed}  "
             f"occasion {TARGET_OCCASION}",
             f"residual over E_h in dB, mean over users; floor at the specification's departure "
             f"bound {SPEC_DEPARTURE}: {db(4 * SPEC_DEPARTURE):.1f} dB",
             "SNR   fixed   float  fix-flt  true-fixQ  diff-fixQ  floor-mean  floor-max  "
             "departure  clamped  clipped"]
    met = True
    figures = []
    for snr in RESIDUAL_SNR_DB:
        settings = make_settings(users=args.users, occasions=TARGET_OCCASION, tones=args.tones,
                                 seed=args.seed, snr_db=snr)
        _, _, clipped, energies = run(settings, args.workers)
        last = energies[:, TARGET_OCCASION - 1, :]
        figures.append(last)

        # ratios to E_h per user, then the linear mean over users
        fixed_db = db((last[:, 1] / last[:, 0]).mean())
        float_db = db((last[:, 3] / last[:, 2]).mean())
        true_db = db((last[:, 5] / last[:, 0]).mean())
        difference_db = db((last[:, 4] / last[:, 0]).mean())
        floor = np.abs(last[:, 4] - last[:, 5]) / last[:, 0]
        clamped = int((last[:, 1] == 0).sum())
        lines.append(f"{snr:3.0f} {fixed_db:7.2f} {float_db:7.2f} {fixed_db - float_db:8.3f} "
                     f"{true_db:10.2f} {difference_db:10.2f} {db(floor.mean()):11.1f} "
                     f"{db(floor.max()):10.1f} {last[:, 6].max():10.2e} {clamped:8d} {clipped:8d}")
        if clipped:
            met = False
            lines.append(f"FAIL samples clipped at {snr:.0f} dB")
        if snr == 0.0:
            good = abs(fixed_db - float_db) <= TARGET_MATCH_DB
            met = met and good
            target = (f"{'PASS' if good else 'FAIL'} residual at 0 dB SNR: fixed {fixed_db:.2f} dB, "
                      f"float {float_db:.2f} dB, {abs(fixed_db - float_db):.3f} dB apart "
                      f"(target {TARGET_MATCH_DB} dB)")
    lines.append(target)
    return lines, met, np.stack(figures)


LAMBDA_CANDIDATES = (65536, 98304, 114688, 122880, 126976, 129024)
SWEEP_USERS = 16
STEP_AT = 21


def recovery(rows, column, level=-6.0):
    """Occasions after the step until the mean NMSE is back below level."""
    mean = db(rows[:, STEP_AT - 1:, column].mean(axis=0))
    below = np.nonzero(mean <= level)[0]
    return int(below[0]) if below.size else None


def sweep(args):
    def go(**options):
        settings = make_settings(users=SWEEP_USERS, seed=args.seed, **options)
        return run(settings, args.workers)[0]

    def at(rows, occasion, column=3, worst=False):
        values = rows[:, occasion - 1, column]
        return db(values.max() if worst else values.mean())

    print(f"commit {commit_name()}  users {SWEEP_USERS}  tones {channel.TONES}  seed {args.seed}")
    print(f"defaults: lambda {fixed.LAMBDA}  iterations {fixed.ITERATIONS}  "
          f"warmup {fixed.WARMUP}  basis fixed.INITIAL_BASIS")
    print("NMSE in dB of the projection on the committed basis, mean over users")
    print(f"step: -30 dB at occasion {STEP_AT}; move: new directions at occasion {STEP_AT}")

    # LAMBDA
    print("\nlambda      value  memory   occ2   occ5  occ20  fix-flt20  step|fix-flt|max  "
          "move-recover  move+5  occ20@-10dB")
    for lam in LAMBDA_CANDIDATES:
        step = go(lam=lam, occasions=40, step=STEP_AT, step_users=SWEEP_USERS)
        move = go(lam=lam, occasions=40, step=STEP_AT, step_users=SWEEP_USERS, step_db=0.0,
                  move=True)
        low = go(lam=lam, occasions=20, snr_db=-10.0)
        gap = np.abs(db(step[:, :, 3].mean(axis=0)) - db(step[:, :, 4].mean(axis=0)))
        print(f"{lam:6d} {lam / 131072:10.6f} {1 / (1 - lam / 131072):7.1f} "
              f"{at(step, 2):6.2f} {at(step, 5):6.2f} {at(step, 20):6.2f} "
              f"{at(step, 20) - at(step, 20, 4):10.3f} {gap[STEP_AT - 1:].max():17.3f} "
              f"{str(recovery(move, 3)):>13s} {at(move, STEP_AT + 5):7.2f} {at(low, 20):11.2f}")

    # ITERATIONS
    print("\niterations   occ2   occ3   occ5  occ20  fix-flt20  move-recover  move+1  move+2")
    for iterations in (1, 2, 3, 4):
        plain = go(iterations=iterations, occasions=20)
        move = go(iterations=iterations, occasions=40, step=STEP_AT, step_users=SWEEP_USERS,
                  step_db=0.0, move=True)
        print(f"{iterations:10d} {at(plain, 2):6.2f} {at(plain, 3):6.2f} {at(plain, 5):6.2f} "
              f"{at(plain, 20):6.2f} {at(plain, 20) - at(plain, 20, 4):10.3f} "
              f"{str(recovery(move, 3)):>13s} {at(move, STEP_AT + 1):7.2f} "
              f"{at(move, STEP_AT + 2):7.2f}")

    # WARMUP
    plain = go(warmup=0, occasions=6)
    print("\noccasion     LS  projected  worst-user  users-worse-than-LS")
    for occasion in range(1, 6):
        worse = int((plain[:, occasion - 1, 3] > plain[:, occasion - 1, 0]).sum())
        print(f"{occasion:8d} {at(plain, occasion, 0):6.2f} {at(plain, occasion):10.2f} "
              f"{at(plain, occasion, worst=True):11.2f} {worse:20d}")

    # INITIAL BASIS
    print("\nbasis              occ2   occ3   occ5  worst2  worst3  worst5  (1 iteration)")
    for name in CANDIDATE_BASES:
        plain = go(basis=name, occasions=5, iterations=1)
        print(f"{name:16s} {at(plain, 2):6.2f} {at(plain, 3):6.2f} {at(plain, 5):6.2f} "
              f"{at(plain, 2, worst=True):7.2f} {at(plain, 3, worst=True):7.2f} "
              f"{at(plain, 5, worst=True):7.2f}")
    print("\nbasis              occ2   occ3   occ5  worst2  worst3  worst5")
    for name in CANDIDATE_BASES:
        plain = go(basis=name, occasions=5, warmup=0)
        print(f"{name:16s} {at(plain, 2):6.2f} {at(plain, 3):6.2f} {at(plain, 5):6.2f} "
              f"{at(plain, 2, worst=True):7.2f} {at(plain, 3, worst=True):7.2f} "
              f"{at(plain, 5, worst=True):7.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--users", type=int, default=64)
    parser.add_argument("--occasions", type=int, default=40)
    parser.add_argument("--tones", type=int, default=channel.TONES)
    parser.add_argument("--lam", type=int, default=None, help="Q0.17 integer")
    parser.add_argument("--iterations", type=int, default=None)
    parser.add_argument("--warmup", type=int, default=None)
    parser.add_argument("--basis", default="fixed", choices=("fixed",) + CANDIDATE_BASES)
    parser.add_argument("--step-occasion", type=int, default=21,
                        help="occasion, counted from 1, of the power step")
    parser.add_argument("--step-users", type=int, default=8,
                        help="number of users, from user 0, that get the step")
    parser.add_argument("--step-db", type=float, default=-30.0)
    parser.add_argument("--move", action="store_true",
                        help="draw the step users' directions again at the step")
    parser.add_argument("--snr-db", type=float, default=0.0)
    parser.add_argument("--update", default="fixed", choices=("fixed", "single"),
                        help="single: one Gram-Schmidt pass instead of two")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--out", default=None, help="folder for report.txt and nmse.npy")
    parser.add_argument("--sweep", action="store_true",
                        help="print the parameter tables instead of one run")
    parser.add_argument("--residual", action="store_true",
                        help="residual energy against float at 0, 10, 20 and 30 dB SNR")
    args = parser.parse_args()

    if args.sweep:
        sweep(args)
        return 0

    if args.residual:
        start = time.time()
        lines, met, figures = residual_study(args)
        lines.insert(1, f"time {time.time() - start:.1f} s")
        print("\n".join(lines))
        if args.out:
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            (out / "residual.txt").write_text("\n".join(lines) + "\n")
            np.save(out / "residual.npy", figures)
        return 0 if met else 1

    settings = make_settings(args.lam, args.iterations, args.warmup, args.basis, args.users,
                             args.occasions, args.tones, args.seed, args.step_occasion,
                             args.step_users, args.step_db, args.move, args.snr_db, args.update)
    start = time.time()
    rows, peak, clipped, _ = run(settings, args.workers)
    lines, met = report(settings, rows, peak, clipped, time.time() - start)
    print("\n".join(lines))
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "report.txt").write_text("\n".join(lines) + "\n")
        np.save(out / "nmse.npy", rows)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
