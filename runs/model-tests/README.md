# Model unit tests

The unit tests in model/tests/ check the integer arithmetic of
model/wrasse/fixed.py at its limits, the link framing, the host frames, the
vector writer and the sequencing of the chain. They run in about 3 s:

    python3 -m pytest -q model/tests

```
.................x...................                                    [100%]
36 passed, 1 xfailed in 3.03s
```

Rerun at commit 6155678, after the update outcomes (skip, abandon, lost
fold) went into the chain and the vector writer: 49 tests pass in 7.4 s,
and model/plant_tests.py catches 53 of 53 planted faults (the 17 new ones
include a skip that still updates the basis, an abandon that still
updates, a lost fold that never restarts and a writer that passes no
outcome to the chain). The expected failure below was fixed by the second
Gram-Schmidt pass and is no longer marked. The figures further down are
from the earlier run.

Rerun at commit 948d315, after the residual energy and the outgoing trailer
went into the model: 63 tests pass in 8.5 s, and model/plant_tests.py
catches 70 of 70 planted faults. The 17 new faults are the factor 4 set to 1,
E_c from the real parts only, a wrong E_h, a missing clamp, a 48-bit wrap of
the subtraction, E_res of zero in warm-up, a 45-bit range limit, c truncated
instead of rounded, swapped trailer words, a trailer left out of the frame
length, the CRC or the parser's CRC, no trailer pad after an abort in the
last block, two parser checks removed, and the chain's E_res taken in warm-up
as zero or on the initial basis. The first draw missed one: the test of ABT
inside the trailer slot followed it with zeros, which the parser refused at
the missing EOF even with the slot check removed. The test now follows the
ABT with the frame's real ending.

## Residual energy bounds

| Test | Bound |
|---|---|
| test_residual_inside_subspace, _orthogonal_channel, _factor_four | abs(E_res - float residual) <= 4 d ||y||^2 + 4 sqrt(2 T ||y||^2) + 8 T, with y = U^H h in float64, U = q / 2^16, d the largest abs(U^H U - I) entry and T tones |
| test_residual_inside_subspace | that bound below 2^-11 of E_h (it is 2.4e-4 at 64 tones of rms about 4,000 LSB) |
| test_residual_orthogonal_channel | every real part of c at most round(||q_k||_1 / 2^18), so E_h - 8 T sum_k limit_k^2 <= E_res <= E_h |
| test_residual_factor_four | h = 1,000 on all antennas gives c = 2,828 on DFT column 0 and E_res = T (32,000,000 - 4 x 2,828^2), 0.03% of E_h (75% with the factor 1) |
| test_residual_full_scale | E_h = 768 x 32 x 2 x 32,767^2 = 52,773,336,956,928 < 2^46 exactly |
| test_residual_saturated_coefficients | E_c = 768 x 4 x 2 x 131,071^2 < 2^47, 4 E_c - E_h < 2^49, E_res = 0 |

The first bound follows from 2c = y + 2e with every real part of e within
1/2. The float residual is E_h - ||y||^2 + y^H (U^H U - I) y and E_res before
the clamp is E_h - ||y||^2 - 4 Re(y^H e) - 4 ||e||^2. The clamp only moves E_res
towards the float residual, which is never negative.

The expected failure was test_orthonormal_rank_deficient, a known fault of
update() described in runs/model-orthonormality/README.md. It is marked
strict, so it fails the run as soon as it starts to pass.

## Bounds

| Test | Bound |
|---|---|
| test_fold_matches_float | per component, abs(m 2^E - R) <= b_n with b_n = lambda b_(n-1) + 2^(E_n), over ten folds with the power rising 2^12 and falling 2^14 |
| test_orthonormal_* | largest abs(Q^H Q - I) entry <= 2^-8, with Q = q / 2^16 |
| test_rsqrt_accuracy | relative error of y 2^-p against 2^16 / sqrt(n) <= 2^-13 (largest seen 9.2e-5) |
| test_partial_sums_full_scale | 192 groups of +-65,535 give exactly 192 x 2 x 65,535^2 = 1,649,217,110,400 < 2^41 |
| test_fixed_follows_float | fixed and float chain NMSE within 0.05 dB on 8 occasions of 128 tones |

The largest departure from orthonormality seen on covariances from the
channel model was 0.0016 (2^-9.2), on 60 updates at 768 tones.

## Planted faults

Every test was shown to fail once. model/plant_tests.py copies model/ for each
fault, plants one text change in the copy, and runs the one test that should
catch it. The clean copy is run first and must pass.

    python3 model/plant_tests.py --work build/model/plant

```
caught    0 test_link.py::test_crc_check_value  (wrasse/link.py)
...
caught   16 test_fixed.py::test_zero_covariance_gives_unit_columns  (wrasse/fixed.py)
caught   17 test_fixed.py::test_rank_one_has_no_zero_column  (wrasse/fixed.py)
caught   18 test_fixed.py::test_orthonormal_rank_deficient  (wrasse/fixed.py)
...
caught   35 test_vectors.py::test_vector_writer_rejects_bad_scenario  (vectors.py)
36 of 36 planted faults caught
```

The first run, with the 26 tests of that time, caught 24 of 26. Two faults were harmless for their tests, so
we changed them:

- Fault 16 moved the fallback to antennas 0, 4, 8 and so on. For a zero
  covariance those are still orthonormal unit vectors, so the fault now stops
  the fallback count instead, which the test also checks.
- Fault 17 let a column through unless it was exactly zero. Random rank-one
  covariances never leave an exactly zero column, so the test now also
  updates a covariance with a single non-zero entry, R(0, 0) = 131,071, whose
  columns 1 to 3 are exactly zero after orthogonalization. The fault now
  commits such a column as zero, as a design without the fallback would.

Fault 10 narrows the partial-sum limit to 2^40. It is caught by the
overflow assertion inside fixed.partial_sums, which the test calls, and not by
an assertion in the test itself. Every other fault fails an assertion of its
test.
