# Update engine development testbench

`bash tb/upd/run.sh` (or `make unit-upd`) checks upd_top against the integer model. gen_cases.py builds the input buffer of every case (mantissas, previous basis and header) and the words that fixed.update gives for it. upd_tb.v writes each buffer through the clk_dp port, commits it, reads the 129 result words and compares every one. Products go to build/upd/tb/.

The cases are:

- random rank-4 and full-rank Hermitian covariances, from the initial basis and from random orthonormal bases
- a zero covariance, which replaces every column
- rank-one and rank-two covariances and single-antenna covariances, which replace some columns
- covariances with peaks of 1 and 3, so V is shifted left
- extreme words: all +-131,071, random 18-bit words for R and Q, a wild and a zero previous basis (the diagonal has an imaginary part here)

The wild basis has full-scale words in every column, with a different sign pattern per column. Four equal columns cannot be used, because the second Gram-Schmidt pass of column 3 then finds a norm of zero and fixed.rsqrt stops on its assertion, so the model gives no result to compare with.

Beyond the words, the testbench requires:

- the cycle count in register 0x00012 to equal 294 + 3,203 x ITERATIONS, plus 128 + 100 k for every replaced column k, and to stay below 18,000
- the counters 0x00010 and 0x00011 to match the cases, 0x00013 to hold the largest count, every counter to clear on a write, and an unknown address to answer status 2
- busy to rise after a commit and to fall after the release, and a second commit in the first cycle that busy allows to give the same words
- a reset of clk_upd or of clk_dp during an update, or while its result waits, to drop that result, with a register read in the first cycle after the clk_upd reset and an exact update after each reset

rsqrt_tb.v checks upd_rsqrt alone against fixed.rsqrt on 6,745 norms, 200 random ones and both ends of every bit length from 1 to 41, which reach all 96 seed table entries.

sched_tb.v runs sched.v with upd_top at ITERATIONS 1, with simple stand-ins for the fold, the copies and the commit, and checks the outcome of an update around clk_upd resets by the counters (updates started, skipped and committed, and the user's skip counter k = 4) and by the engine starts:

- a normal update, which later results must repeat word for word
- clk_upd held in reset across the end of the fold, which must skip
- a short clk_upd reset inside the copy and one that lasts past the handoff, which must abandon without starting the engine
- a clk_upd reset while the engine runs, which must abandon

The script also builds it with the handoff check of sched.v planted out, so that an update starts whatever the copy met, and that run must fail.

The runs use ITERATIONS 1, 2 and the model's value, each with clk_upd started at another phase. A first run with one expected word flipped, and one with one square root result changed, must report exactly that mismatch, or the script fails. The script also fails if rtl/upd_rsqrt_table.v differs from what gen_rsqrt_table.py writes, if lint reports anything, or if the default ITERATIONS of upd_top differs from the model's.
