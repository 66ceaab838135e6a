# Model NMSE experiment

We run the bit-exact chain (model/wrasse/chain.py) and the floating-point
reference (model/wrasse/floatref.py) side by side on the same quantized
samples and compare each with the true channel. NMSE is the error energy over
the channel energy, summed over 768 tones and 32 antennas, per occasion, and
then averaged (linearly) over users. Occasions are counted from 1, the first
accepted symbol of a user.

The synthetic channel (model/wrasse/channel.py) is set up as follows:

- 32-antenna half-wavelength ULA, 768 tones, four directions per user drawn
  once in +-60 degrees at least 4 degrees apart, with powers 0, -3, -6 and
  -9 dB.
- Each direction has three taps at random delays below 24 samples of a
  1024-point transform, so the gains vary across the band.
- Tap gains fade from occasion to occasion as Gauss-Markov with correlation 0.9.
- Noise power per antenna and tone equals that occasion's signal power (0 dB
  per-tone SNR on every occasion).
- QPSK sounding sequences of +-23,170 in Q1.15, 16 of them, user port u on
  sequence u mod 16.
- Samples are rounded to 16 bits with the per-component RMS of signal plus
  noise 21 dB below full scale. At 18 dB we saw a peak of 29,889 over 64 users
  and 40 occasions, too close to 32,767, so we moved to 21 dB. The experiment
  counts clipped samples and fails on any.

The 30 dB power step scales signal and noise together, so the SNR stays at
0 dB and only the level seen by the number formats changes.

## Result

Command, at commit a686e27 (64 users, 40 occasions, users 0 to 7 with the
30 dB drop at occasion 21, about 11 s on 4 workers):

    python3 model/experiment.py --out build/model/experiment

```
peak |sample| 21159  clipped 0  time 10.1 s
PASS occasion 20: LS 0.01 dB, fixed -8.99 dB, float -8.99 dB, fixed 9.00 dB below LS, 0.000 dB from float
PASS step: fixed within 0.3 dB of float from 0 occasions after the step on, largest gap after the step 0.002 dB
```

| Occasion | LS (dB) | Fixed (dB) | Float (dB) | Fixed - float (dB) |
|---|---|---|---|---|
| 1 (warm-up, LS sent) | -0.00 | -0.00 | -0.00 | 0.000 |
| 2 | -0.00 | -8.69 | -8.69 | 0.000 |
| 3 | -0.01 | -8.92 | -8.92 | 0.000 |
| 5 | -0.00 | -8.99 | -8.99 | 0.000 |
| 20 | 0.01 | -8.99 | -8.99 | 0.000 |
| 40 | -0.00 | -9.01 | -9.01 | 0.000 |

Both targets are met at occasion 20: the projection is 9.00 dB below LS
(target 6 dB) and fixed point is within 0.001 dB of floating point (target
0.3 dB). The floor is 10 log10(4/32) = -9.03 dB, the noise left in a
4-dimensional subspace of 32.

For the eight users with the 30 dB drop, fixed point never leaves 0.3 dB of
floating point, so no re-convergence time is needed (0 occasions). The largest
gap after the step is 0.002 dB. Because the directions persist, the basis is
still right after the drop. The block exponent of user 0 falls from 19 at
occasion 20 to 16 at occasion 25, 14 at occasion 30 and 11 at occasion 40, so
the falling-exponent rule is exercised.

The script exits with 1 when a target is missed. We checked this once with
`--users 8 --iterations 0`, which keeps the initial basis:

```
FAIL occasion 20: LS -0.00 dB, fixed 0.31 dB, float 0.31 dB, fixed -0.31 dB below LS, 0.000 dB from float
rc 1
```

## Residual energy

The chain reports E_res = max(0, E_h - 4 E_c) for every symbol. We compare it
at occasion 20 with the floating-point residual ||h - Q Q^H h||^2 on the float
chain's basis, both as a fraction of their own E_h and averaged linearly over
users, on the same channels at 0, 10, 20 and 30 dB per-tone SNR. On the fixed
basis (U = q / 2^16 in float64) we also form the difference method without any
rounding of c, E_h - ||U^H h||^2, and the true residual ||h - U U^H h||^2. Their
gap is y^H (U^H U - I) y with y = U^H h, the floor of the method.

Command, at commit 948d315 (64 users, 768 tones, seed 1, 20 occasions per SNR,
no power step, 31 s on 4 workers):

    python3 model/experiment.py --residual --out build/experiment-residual

| SNR (dB) | Fixed E_res (dB) | Float (dB) | Fixed - float (dB) | True, fixed basis (dB) | Floor, mean (dB) | Floor, worst user (dB) | Largest departure |
|---|---|---|---|---|---|---|---|
| 0 | -3.58 | -3.58 | 0.001 | -3.58 | -42.5 | -39.9 | 2.05e-4 |
| 10 | -10.98 | -10.98 | 0.005 | -10.98 | -40.3 | -37.6 | 2.00e-4 |
| 20 | -20.57 | -20.61 | 0.046 | -20.61 | -40.3 | -37.3 | 1.95e-4 |
| 30 | -30.09 | -30.57 | 0.479 | -30.57 | -39.9 | -37.6 | 1.98e-4 |

```
PASS residual at 0 dB SNR: fixed -3.58 dB, float -3.58 dB, 0.001 dB apart (target 0.3 dB)
```

The target is met at 0 dB SNR with 0.001 dB against 0.3 dB. No user's figure
was clamped to zero and no sample clipped. What sets the accuracy:

- The true residual on the fixed basis equals the float residual to 0.01 dB at
  every SNR, so the fixed basis is as good as the float one. The difference
  method without c rounding equals E_res to 0.01 dB, so rounding c to 2 LSB of
  h costs nothing visible. The whole fixed-float gap is the floor.
- At 0 dB the residual is the noise outside the subspace, 28/32 of half of
  E_h (-3.59 dB). The floor is 39 dB below it.
- At 10 and 20 dB the floor is 29 and 20 dB below the residual and adds 0.005
  and 0.046 dB.
- At 30 dB the true residual is -30.6 dB and the floor, at a departure of
  2e-4, is 9 dB below it, so the reading is 0.48 dB high. At the
  specification's orthonormality bound of 0.0005 the floor can reach 4 x
  0.0005 = 0.2% of E_h (-27 dB), and such a user would read at the floor.

The script exits with 1 when the 0 dB target is missed. We checked this once
on a copy of the model with the factor 4 set to 1, at 8 users:

```
  0   -0.66   -3.58    2.922      -3.58      -3.58       -44.5      -41.5   1.81e-04        0        0
FAIL residual at 0 dB SNR: fixed -0.66 dB, float -3.58 dB, 2.922 dB apart (target 0.3 dB)
```

The NMSE run was repeated at 948d315. Its nmse.npy is identical to the one of
the model at ca5b541, and the report is unchanged apart from the commit and
the time.

## Parameter choice

All tables come from `python3 model/experiment.py --sweep --workers 6` at
commit 8c016c6 (16 users, 768 tones, about 56 s). Each table varies one
parameter around the chosen set. The figures are the NMSE of the projection on
the committed basis, which is computed at every occasion, warm-up or not.
"move" draws new directions for every user at occasion 21 (0 dB step).
"move-recover" is the number of occasions after that until the mean NMSE is
back below -6 dB, and "None" means not within 19 occasions.

### LAMBDA = 98,304 (0.75)

| lambda | Memory (occasions) | Occ. 2 | Occ. 5 | Occ. 20 | Fixed - float at 20 | Step max gap | Move-recover | Move + 5 | Occ. 20 at -10 dB SNR |
|---|---|---|---|---|---|---|---|---|---|
| 0.5 | 2 | -8.69 | -8.96 | -8.95 | 0.000 | 0.002 | 2 | -8.19 | 1.07 |
| **0.75** | 4 | -8.69 | -8.98 | -8.98 | 0.000 | 0.002 | 5 | -6.15 | 1.03 |
| 0.875 | 8 | -8.69 | -8.98 | -9.00 | 0.000 | 0.002 | 9 | -4.26 | 1.02 |
| 0.9375 | 16 | -8.69 | -8.98 | -9.00 | 0.000 | 0.002 | None | -3.42 | 1.01 |
| 0.96875 | 32 | -8.69 | -8.98 | -9.00 | 0.000 | 0.002 | None | -3.16 | 1.01 |
| 0.984375 | 64 | -8.69 | -8.98 | -9.00 | 0.000 | 0.002 | None | -3.05 | 1.01 |

With 192 averaged groups per occasion, one occasion already gives a good
covariance, so a memory longer than 4 occasions gains at most 0.02 dB at 0 dB
and at -10 dB SNR. A longer memory costs tracking: after the directions change,
0.875 needs 9 occasions and 0.9375 more than 19. We take 0.75, which is within
0.02 dB of the best steady state and recovers in 5 occasions. Fixed point is
indifferent to lambda here.

### ITERATIONS = 3

| Iterations | Occ. 2 | Occ. 3 | Occ. 5 | Occ. 20 | Fixed - float at 20 | Move-recover | Move + 1 | Move + 2 |
|---|---|---|---|---|---|---|---|---|
| 1 | -5.06 | -8.43 | -8.93 | -8.99 | 0.000 | 8 | -0.37 | -2.51 |
| 2 | -8.38 | -8.83 | -8.98 | -8.98 | 0.000 | 6 | -1.81 | -4.11 |
| **3** | -8.69 | -8.89 | -8.98 | -8.98 | 0.000 | 5 | -3.13 | -4.37 |
| 4 | -8.75 | -8.91 | -8.98 | -8.98 | 0.000 | 4 | -3.85 | -4.46 |

The steady state does not depend on the count, because the iteration goes on
from the previous basis at every occasion. The count sets how fast a new user
or a changed channel converges. Going from 2 to 3 gains 0.31 dB at occasion 2
and 1.3 dB one occasion after a change, while 3 to 4 gains 0.06 dB at occasion
2. The first commit of the update engine took 4,092 clk_upd cycles for 2
iterations, so 3 iterations come to roughly 6,100 cycles by proportion, well
inside the 18,000-cycle update budget. We did not measure the cycle count at 3
iterations.

### WARMUP = 1

| Occasion | LS | Projected, mean | Projected, worst user | Users worse than LS |
|---|---|---|---|---|
| 1 | -0.01 | 0.16 | 0.51 | 11 of 16 |
| 2 | 0.01 | -8.69 | -8.22 | 0 |
| 3 | -0.00 | -8.89 | -8.49 | 0 |

At occasion 1 the only basis is the initial one, and projecting on it is worse
than LS for 11 of 16 users. From occasion 2 on, every user gains at least
8.2 dB, so one occasion of warm-up is enough.

### INITIAL_BASIS = DFT columns 0, 8, 16, 24

| Basis | Iterations | Occ. 2 | Occ. 3 | Occ. 5 | Worst user, occ. 2 | Worst user, occ. 3 |
|---|---|---|---|---|---|---|
| DFT m = 8k | 1 | -5.06 | -8.43 | -8.93 | -1.83 | -7.62 |
| e(8k), antennas 0, 8, 16, 24 | 1 | -7.18 | -8.47 | -8.92 | -5.10 | -7.59 |
| e(k), antennas 0 to 3 | 1 | -7.09 | -8.53 | -8.89 | -5.43 | -7.29 |
| **DFT m = 8k** | 3 | -8.69 | -8.89 | -8.98 | -8.22 | -8.49 |
| e(8k) | 3 | -8.66 | -8.88 | -8.98 | -8.00 | -8.28 |
| e(k) | 3 | -8.73 | -8.91 | -8.98 | -8.21 | -8.63 |

With one iteration the DFT start is clearly worse, because a steering vector
on another point of the 32-point DFT grid is orthogonal to all four columns,
while an antenna unit vector overlaps every direction by 1/sqrt(32). With the
chosen 3 iterations the three starts are within 0.3 dB of each other at every
occasion, so we keep the DFT columns that the RTL already assumes. The
initial basis is q[a][k] = round(65,536 exp(j 2 pi a m_k / 32) / sqrt(32)) with
m_k = 8k, that is 0 or +-11,585 in I and Q (fixed.dft_basis()).

## Further runs

| Command | Case | Occasion 20 | Note |
|---|---|---|---|
| `--users 16 --move` | 30 dB drop and new directions at occasion 21, 8 users | -8.98 dB, 0.000 dB from float | step users stay between -0.4 and 0 dB until occasion 36 and reach -2.55 dB at 40, fixed within 0.003 dB of float throughout |
| `--snr-db -10` | 64 users at -10 dB SNR | LS 10.01 dB, fixed 1.02 dB | still 8.99 dB below LS, 0.000 dB from float |
| `--update twice` | two-pass Gram-Schmidt of model/wrasse/proposed.py | -8.99 dB, 0.001 dB from float | same NMSE as update() |

In the move case the old covariance is 30 dB stronger than the new one and
decays as 0.75^n, so about 24 occasions pass before the new directions take
over. Floating point behaves the same way, and a user whose port is reassigned
is reinitialized anyway.

## Not covered

- Only seed 1 was run. Directions are fixed within a user except in the move
  case, and no angular drift was modelled.
- The model assumes that every update completes before the user's next symbol.
  Skipped updates (engine busy) are not modelled.
- The orthonormality of update() on covariances of rank below four is a
  separate finding, recorded in runs/model-orthonormality/README.md. It does
  not show in these runs because every covariance here has a noise floor.
