Top-level simulation runs
=========================

Cases at bd79953, the release 1.4 RTL
-------------------------------------

The release run of 49ce957 passed every case but its figures were not
copied out, so the sets were run again in a clean clone of bd79953, whose
rtl/ is that of 49ce957: the CI set inside `.ci/run` (893 s, runs/ci), then
`tb/top/run.sh more` and `tb/top/run.sh full` (727 s for the full case),
alone on the machine. Every case passed with every output word, trailer and
residual register read matching the model. The powerup starts carry no
traffic and have no latency.

===========  =====  ===============  ========  =========  ======
Case         Set    Latency (us)     Lead ns   Low-water  b FIFO
===========  =====  ===============  ========  =========  ======
smoke        CI     3.057 to 4.872   2237.3    83 / 83    1
faults       CI     3.042 to 4.871   2232.7    83 / 83    1
resets       CI     3.042 to 4.866   2234.0    83 / 83    1
firstaccess  CI     3.062            2257.7    124 / 124  1
checksum     CI     3.053            2245.3    123 / 123  1
delay        CI     3.057 to 4.872   2237.3    83 / 83    1
residual     CI     3.043 to 4.876   2237.3    83 / 83    1
burst        CI     3.057 to 6.686   2248.0    75 / 75    225
crclast      CI     3.055 to 3.066   2251.3    123 / 123  1
dpreset      CI     3.057 to 4.880   2247.0    83 / 83    225
lostfold     CI     3.057 to 4.880   2248.0    85 / 85    1
scan         CI     3.038 to 4.875   2229.3    83 / 83    1
flash        CI     3.057 to 4.872   2237.3    83 / 83    1
lock         more   3.043 to 4.881   2233.7    84 / 84    1
clockloss    more   3.057 to 4.881   2248.0    84 / 84    1
power        more   3.057 to 4.873   2228.0    82 / 82    1
txfull       more   3.046 to 4.871   2241.3    83 / 84    1
skips        more   3.048 to 4.872   2228.0    82 / 82    1
basisloss    more   3.057 to 4.871   2237.3    83 / 83    1
fullrange    more   3.034 to 4.866   2225.3    84 / 84    1
full         full   3.034 to 4.866   2220.0    82 / 82    1
===========  =====  ===============  ========  =========  ======

The figures equal those of the release 1.2 table below except in the faults
case, whose script release 1.4 changed (a reinitialization during a symbol
and ABT at block 0 of link B), at 3.042 to 4.871 us against 3.043 to 4.879
us. The flash case, new since, gives the smoke case's figures. The full
case compared 40 symbol frames on each link (4 trailers in warm-up, 76
projected), and 0x200012 and 0x200013 read 9,903 clk_upd cycles. The lock
case relocked link A in 1,649 link cycles and link B in 104 (0x300015,
0x400015). In the scan case link A locked 8.13 us after its clock returned
from a 20 us stop (8.12 us at 027a936), its reset released 2.65 us after
the return, and the links locked 191.1 and 190.3 us after the scan starts
were answered. Lines from check.log::

    latency of 5 symbols: 3.057 to 6.686 us (symbol index 5), limit 20.0 us
    projection b FIFO high-water mark 225 of 512
      0x300015 link a relock cycles                   1649  ok
    link a: clock stopped 20.0 us, reset released 2.65 us and lock 8.13 us after its return
    latency of 40 symbols: 3.034 to 4.866 us (symbol index 21), limit 20.0 us
      0x200013 largest update cycles                  9903  ok

Faults, txfull and powerup cases at 1f1f8b3
-------------------------------------------

The faults case, with user 17 reinitialized at word 720 of its symbol 13
and ABT at block 0 of link B's symbol 11, fails 15 checks on the RTL of
release 1.3 (1f1f8b3). The basis frame of symbol 13 is the update from a
zero covariance, symbol 16 goes out projected with H2 = 2 instead of in
warm-up, its basis frame carries H2 = 4, word 6 reads valid after the
commit of symbol 13, word 1 reads 4 at the end, and both transmitters count
5 frames closed with ABT where 3 left the pins (symbols 8 and 11 were
dropped before their frames started). The txfull case reads 2 at 0x500011
before its clk_tx reset, where link A sent 1. Both cases pass on the RTL
of 186e66e, which mends the three faults.

The powerup case fails all three runs at 1f1f8b3, because the energy slot
of the scheduler loads the undefined energy_valid of the projection on the
first clk_dp edge and writes one user's residual words 0 to 2:

==========  ================================================
Start       Failures
==========  ================================================
all ones    user 63 reads 0xFFFFFFFF in words 0 to 2
seed 4      user 16 reads 0xD3197FC1 0x4210695B 0x7D8A91F3
seed 10     user 12 reads 0xA953D41B 0x3541A920 0x3D41BED6
==========  ================================================

Of 20 random seeds 12 gave such a user, and no run gave any other failure.
Each run takes about 11 s of wall clock for 209 us simulated. On 186e66e
the three runs pass, and so do seeds 1 to 20 and the smoke and faults cases
started from all ones and from seeds 4, 7 and 10 (a copy of the cases with
a starts list). Before the b FIFO probe waited for the first clk_dp release
it read b_level from time 0 and reported 1,023 after an all-ones start.

Flash case at a314943
---------------------

We ran `tb/top/run.sh flash` on the tree of commit a314943 and again at
7a767da, which changed no step or expectation. The runs took 135 s and
155 s of wall clock at a load of 35 to 37 (1.41 ms simulated, against
1.12 ms for smoke), plus about a minute to build the simulator. Both gave
the same figures. Every frame, trailer, latency and counter check passed,
and so did every flash check:

=============================================  =====================================================
Item                                           Result
=============================================  =====================================================
flash reads compared with the model            37, with 1,472 buffer bytes compared byte for byte
commands followed at the flash model           22, of which 5 refused with no transfer
flash model at the end                         0 errors, 0 notes, 188 transfers, 7 write enables,
                                               5 programs, 2 erases
flash steps during traffic                     54.6 us to 736.0 us, with the six symbols leaving
                                               link A from 47.8 us to 733.7 us and the last basis
                                               frame at 850.7 us
words outside frames                           325 per link, all from 1,156.6 us on, the clk_eth
                                               reset
program cut                                    chip select rose after 832 bits, so 100 bytes were
                                               programmed, as read back
first access                                   command write at edge 1 after the release, answered
                                               with status 0
status after it                                0x00000501 (busy, ignored command, recovering)
status read by the host after the PHY reset    0x00000100, identification word 0
=============================================  =====================================================

Eye-scan case at f6a0f33
------------------------

We ran `tb/top/run.sh scan` at f6a0f33, on the receiver of the scan RTL at
95c09c6 with the link model merged. The run took 115 s of wall clock at a
load of about 31 (1.40 ms simulated, against 1.12 ms for smoke). Every
frame, trailer, latency and counter check passed. Both scans read
0x00010002 (done, one scan), every pair was accepted, and the links locked
191.1 and 190.2 us after the scan writes were answered. The CI set
(`tb/top/run.sh`) at 1855f16, with the receiver at d0cfda1, gave the same
results with link B locked after 190.3 us. There the scan case took 99 s
and smoke 98 s at a load of 30 to 56, the whole set 14 min 17 s, and every
other case and planted check passed. `tb/top/run.sh lock` and
`tb/top/run.sh clockloss` passed at 1855f16 as well.

====  ====  ======  ============  ==============  ============  ===============  ================
Link  Pair  Centre  Error (taps)  Rule            Run reported  Taps after scan  After clock loss
====  ====  ======  ============  ==============  ============  ===============  ================
A     0     42      +0.33         bounded         7 to 77       42               42
A     1     63      +0.32         bounded         28 to 98      63               63
A     2     102     +0.32         one transition  54 to 66      102              102
A     3     85      0.00          bounded         50 to 120     85               85
B     0     31      -0.67         one transition  68 to 79      31
B     1     61      0.00          bounded         26 to 96      61
B     2     89      0.00          bounded         54 to 124     89
B     3     25      -0.67         one transition  62 to 73      25
====  ====  ======  ============  ==============  ============  ===============  ================

Pair A2's failing run reads 54 to 66 where the model of the case has 55 to
66, one tap of random bits at the window's edge. After the 20 us clock
stop, link A's clk_rx reset was released 2.65 us after the clock returned
and the link locked 8.12 us after it, against 100 us, with the taps already
at the scanned centres when read 30 us later.

The run failed on two checks. On pairs B0 and B3, which take the
one-transition rule on the run below, the receiver placed the centre at
floor((f0 + f1) / 2) - 42 (31 and 25), where the corrected specification
rounds the middle away from the centre, ceil((f0 + f1) / 2) - 42 (32 and
26). Both centres were within 0.24 ns of their eyes. The receiver follows
the corrected rounding from 56484c4 on (tb/unit_rx), and the case passed
in the release run of 027a936 with every pair within 0.33 taps of its eye
centre.

Release run at 027a936
----------------------

The release run of release 1.2 (runs/release) ran every case from a clean
clone of 027a936, with the link models' per-pair skews and a 300 ps edge
window on every receive pair, and every case passed with every output word,
trailer and residual register read matching the model:

===========  =====  ===============  ========  =========  ======
Case         Set    Latency (us)     Lead ns   Low-water  b FIFO
===========  =====  ===============  ========  =========  ======
smoke        CI     3.057 to 4.872   2237.3    83 / 83    1
faults       CI     3.043 to 4.879   2232.7    83 / 83    1
resets       CI     3.042 to 4.866   2234.0    83 / 83    1
firstaccess  CI     3.062            2257.7    124 / 124  1
checksum     CI     3.053            2245.3    123 / 123  1
delay        CI     3.057 to 4.872   2237.3    83 / 83    1
residual     CI     3.043 to 4.876   2237.3    83 / 83    1
burst        CI     3.057 to 6.686   2248.0    75 / 75    225
crclast      CI     3.055 to 3.066   2251.3    123 / 123  1
dpreset      CI     3.057 to 4.880   2247.0    83 / 83    225
lostfold     CI     3.057 to 4.880   2248.0    85 / 85    1
scan         CI     3.038 to 4.875   2229.3    83 / 83    1
lock         more   3.043 to 4.881   2233.7    84 / 84    1
clockloss    more   3.057 to 4.881   2248.0    84 / 84    1
power        more   3.057 to 4.873   2228.0    82 / 82    1
txfull       more   3.046 to 4.871   2241.3    83 / 84    1
skips        more   3.048 to 4.872   2228.0    82 / 82    1
basisloss    more   3.057 to 4.871   2237.3    83 / 83    1
fullrange    more   3.034 to 4.866   2225.3    84 / 84    1
full         full   3.034 to 4.866   2220.0    82 / 82    1
===========  =====  ===============  ========  =========  ======

The columns are those of the release 1.1 table below. The full case
compared 40 symbol frames and 40 basis frames on each link (4 trailers in
warm-up, 76 projected), and every update took 9,903 clk_upd cycles. The
lock case relocked link A in 1,649 link cycles (13.7 us). Line coverage
over the CI cases was 95.9% (5,253 of 5,478 lines).

- scan: both links skewed so that 21 taps lie inside an edge window on at
  least one pair (link A 0, 1,558, 583 and 1,000 ps, link B 250, 1,600,
  900 and 400 ps) and scanned at once over UDP at G = 16. Neither locked
  before its scan, and both read status 0x00010002 (done, one scan) with
  every pair accepted. Link A took taps 42, 63, 102 and 85, link B 32, 61,
  89 and 26, each within 0.33 taps of the eye centre the case predicts
  from its skews. The links locked 191.1 and 190.3 us after the scan
  request was answered. Link A's clock then stopped for 20 us in symbol 2,
  its clk_rx reset was released 2.65 us after the clock returned, and the
  link locked 8.12 us after the return at taps 42, 63, 102 and 85, without
  the host.
- lostfold: clk_dp resets lost the fold of user 0's symbol 2 before its
  trailer and of user 17's last symbol after its trailer. The residual
  registers read as one of the trailers the model allows in each lost state,
  and the first trailer after a lost fold was compared on both links.
- The planted checker faults of the scan case (centres moved 5 taps, taps
  one higher after the clock loss, a 1 us relock limit) and of lostfold
  (wrong residual figures, a lost-trailer word) each failed the check.

Release run at 51848f9
----------------------

The release run of release 1.1 (runs/release) ran every case from a clean
clone of 51848f9, and every case passed with every trailer word and every
residual register read matching the model:

===========  =====  ===============  ========  =========  ======
Case         Set    Latency (us)     Lead ns   Low-water  b FIFO
===========  =====  ===============  ========  =========  ======
smoke        CI     3.057 to 4.872   2237.3    83 / 83    1
faults       CI     3.043 to 4.879   2232.7    83 / 83    1
resets       CI     3.042 to 4.866   2234.0    83 / 83    1
firstaccess  CI     3.062            2257.7    124 / 124  1
checksum     CI     3.053            2245.3    123 / 123  1
delay        CI     3.057 to 4.872   2237.3    83 / 83    1
residual     CI     3.043 to 4.876   2237.3    83 / 83    1
burst        CI     3.057 to 6.686   2248.0    75 / 75    225
crclast      CI     3.055 to 3.066   2251.3    123 / 123  1
dpreset      CI     3.057 to 4.880   2247.0    83 / 83    225
lock         more   3.043 to 4.881   2233.7    84 / 84    1
clockloss    more   3.057 to 4.881   2248.0    84 / 84    1
power        more   3.057 to 4.873   2228.0    82 / 82    1
txfull       more   3.046 to 4.871   2241.3    83 / 84    1
skips        more   3.048 to 4.872   2228.0    82 / 82    1
basisloss    more   3.057 to 4.871   2237.3    83 / 83    1
fullrange    more   3.034 to 4.866   2225.3    84 / 84    1
full         full   3.034 to 4.866   2220.0    82 / 82    1
===========  =====  ===============  ========  =========  ======

Lead is the smallest time from the write of a trailer's first entry into a
transmit sample FIFO to the transmitter's pop of it, low-water the smallest
sample FIFO level while a frame that ends with END is sent, and b FIFO the
projection's b FIFO high-water mark (of 512). The full case compared 40
symbol frames on each link (4 in warm-up, 76 projected trailers), every
update took 9,903 clk_upd cycles, and the transmit sample FIFOs reached 136
of 1,024 entries. The other FIFO high-water marks of the full case were 104
of 1,024 on link A's receive FIFO, 3 on link B's, 65 of 512 on both basis
queues and 3 of 1,024 on the Ethernet receive FIFO. Line coverage over the
CI cases was 95.6% (4,929 of 5,157 lines). The smoke case passed on the
synthesized netlist.

- The longest run of sample pairs at one a cycle was 225 in burst and
  dpreset (their starts released with 118 pairs waiting on the later link)
  and 1 in every other case.
- In faults, crclast and lock the frames dropped after their last sample
  carried eight zero words in the trailer slot and ABT at the CRC position
  (4 such frames in each case, counted by check.py as zero slots before
  ABT).
- In the lock case the receivers relocked within 1,649 link cycles on link A
  and 104 on link B (registers 0x300015 and 0x400015).
- The four-state run (xcheck) found 0 unknown samples of the control outputs
  after reset, and it failed as it must on a planted unknown output.

Lost fold at the end of a run
-----------------------------

No case left a user whose last symbol lost its fold, so the residual
registers' rule for that state was covered by a model test only. The new
CI case lostfold loses two folds to clk_dp resets, one in user 0's second
symbol (index 2) and one in user 17's last (index 5), and reads every
user's residual registers after symbols 2 and 4 and at the end. The check
now also requires E_h and E_res read together to be the figures of one
trailer that the model allows, and the trailer of the first symbol after a
lost fold to be compared on both links.

We ran `tb/top/run.sh lostfold` and then `make sim` with the case added, on
the RTL of main at 22e2648. Every CI case passed, and line coverage over
the CI cases stayed at 95.6% (4,929 of 5,157 lines).

==========================  ==========  =====================  ==========================
Read                        User        Candidates (model)     Registers held
==========================  ==========  =====================  ==========================
after symbol 2, lost fold   0           symbols 0 and 2        symbol 0 (reset before the trailer)
after symbol 4              0           symbol 4               symbol 4 (warm-up, E_res = E_h)
end of run, lost fold       17          symbols 3 and 5        symbol 5 (reset after the trailer)
==========================  ==========  =====================  ==========================

The resets asserted 0.42 us and 3.70 us after their folds started
(report lines ``fold start 0 329028``, ``basis clk_dp 329452`` and ``fold
start 17 729052``, ``basis clk_dp 732748``), against trailer writes 2.26 us
after the fold start and fold ends 5.0 us after it. Both frames ended with
ABT, user 0's next symbol carried a warm-up trailer that matched the model
on both links, and at the end user 17 read valid 0 with 3 accepted
occasions. Lines from check.log::

    user 0 residual registers after symbol 2: candidate 1 of 2, E_h 13835809093 E_res 13835809093
    user 17 residual registers after symbol 5: candidate 2 of 2, E_h 53499619372 E_res 24009620204
    symbol index 4, the first after the lost fold of 2: trailer compared on 2 links
    check lostfold: pass

The planted step reruns the check on this run twice and each must fail.
With E_res one higher in every candidate it failed all six residual reads
("user 17 residual registers after symbol 5 hold E_h 53499619372 E_res
24009620204, which is no trailer the model allows"), and with bit 0 of
trailer word R1 flipped in symbol 4's expected frame it failed that frame
on link A ("word 2070 (trailer R1) is 0xc582, expected 0xc583") and the
rule that the trailer after a lost fold is compared on both links. The case
took 44 to 52 s, and the CI lanes of `make sim` took 318 s and 269 s
with it in the first lane, so it now runs in the second.

Held-start limit at b39606c
---------------------------

The merge now drops a symbol whose start is held for 256 clk_dp cycles while both halves
wait, and counts it at 0x100011. A hold until 126 pairs waited (about 265 cycles) would
now drop the held symbols of burst and dpreset, so both cases release at 118 pairs on the
later link. The burst case also holds the start of symbol 3 for 300 cycles (hook 6),
and that symbol must be dropped, sent on neither link and counted once.

We ran `make sim` (6 min 28 s, with `make unit-front` beside it for the first 3 min), and
`tb/top/run.sh burst` and `tb/top/run.sh dpreset` on their own, on the tree that became
b39606c before one line of prepare.py was rewrapped. Every case passes.

=========  ===============  ==============  ========  ======
Case       Hold             Latency (us)    Pair run  b FIFO
=========  ===============  ==============  ========  ======
burst      126 pairs        3.057 to 6.820  240       240
burst      118 pairs        3.057 to 6.686  225       225
dpreset    126 pairs        3.057 to 4.880  240       240
dpreset    118 pairs        3.057 to 4.880  225       225
=========  ===============  ==============  ========  ======

The 126-pair rows are the runs at eb9407c above. The release lines of the new burst run
read::

    merge start released at 313608.000 ns with 121 and 118 pairs waiting
    merge start released at 713640.000 ns with 125 and 118 pairs waiting
    longest run of sample pairs at one a cycle: 225
    projection b FIFO high-water mark 225 of 512

In burst 0x100010 reads 5 and 0x100011 reads 1. With the hold of symbol 3 cut to 250
cycles (a run not committed), the start was taken and the check failed on both links
(symbol 3 sent although it must not be, user 17's later frames one count ahead in H2),
on 0x100010 (6 for 5) and on 0x100011 (0 for 1). Line coverage of rtl/ over the CI cases
is 95.6% (4,929 of 5,157 lines), merge.v 96.9%.

`make sim-more` passed as well (9 min 33 s), so no case of that set meets the limit, as
an unexpected drop would fail its 0x100011 rule and its frames.

Residual-energy trailer at eb9407c
----------------------------------

We ran `make sim`, `make sim-more` and `make sim-full` at eb9407c, which has the trailer
in proj_top and link_tx, the residual registers in sched.v and the bench that compares
every trailer word. Every case passes. Every symbol frame matches the model word for
word, R0 to R7 included, and every read of 0x102000 + 4u + j holds the model's figures.
The wall times were taken at a load of 6 to 7 from other jobs. `make sim` took 283 s with
a Verilator build, `make sim-more` 302 s and `make sim-full` 229 s.

=========  =====  ========  =====  ==============  ========  =========  ======  ======
Case       Set    Trailers  Wall   Latency (us)    Lead      Low-water  Pair    b FIFO
                                                   (ns)      a / b      run
=========  =====  ========  =====  ==============  ========  =========  ======  ======
smoke      CI     6 + 6     26 s   3.057 to 4.872  2237.3    83 / 83    1       1
faults     CI     12 + 12   61 s   3.043 to 4.879  2232.7    83 / 83    1       1
resets     CI     5 + 5     32 s   3.042 to 4.866  2234.0    83 / 83    1       1
firstaccess CI    1 + 1     13 s   3.062           2257.7    124 / 124  1       1
checksum   CI     1 + 1     13 s   3.053           2245.3    123 / 123  1       1
delay      CI     4 + 4     16 s   3.057 to 4.872  2237.3    83 / 83    1       1
residual   CI     9 + 9     37 s   3.043 to 4.876  2237.3    83 / 83    1       1
burst      CI     6 + 6     23 s   3.057 to 6.820  2248.0    75 / 75    240     240
crclast    CI     2 + 2     18 s   3.055 to 3.066  2251.3    123 / 123  1       1
dpreset    CI     5 + 5     26 s   3.057 to 4.880  2247.0    83 / 83    240     240
lock       more   5 + 5     42 s   3.043 to 4.881  2233.7    84 / 84    1       1
clockloss  more   4 + 4     24 s   3.057 to 4.881  2248.0    84 / 84    1       1
power      more   16 + 16   51 s   3.057 to 4.873  2228.0    82 / 82    1       1
txfull     more   3 + 3     18 s   3.046 to 4.871  2241.3    83 / 84    1       1
skips      more   11 + 11   33 s   3.048 to 4.872  2228.0    82 / 82    1       1
basisloss  more   7 + 7     29 s   3.057 to 4.871  2237.3    83 / 83    1       1
fullrange  more   4 + 4     30 s   3.034 to 4.866  2225.3    84 / 84    1       1
full       full   40 + 40   211 s  3.034 to 4.866  2220.0    82 / 82    1       1
=========  =====  ========  =====  ==============  ========  =========  ======  ======

Trailers counts the complete symbol frames compared on links A and B. Lead is the
smallest time from the write of a symbol's R0 and R1 entry into a transmit sample FIFO to
the transmitter's pop of it. Low-water is the smallest level of that FIFO while a frame
that ends with END is sent and its END is not yet written. Pair run is the longest run of
merge_valid in consecutive cycles, and b FIFO the high-water mark of b_level in proj_top
(512 entries).

In the full case (TONES=768, 40 symbols) the smallest lead was 2,220.0 ns (link A,
symbol 4), against the 2.1 us that the specification derives from the 128-entry start
threshold. The low-water mark was 82 entries on both links, the b FIFO never held more
than one entry, every update took 9,903 clk_upd cycles, and the FIFO marks were as
before the change (104 on link A's receive FIFO, 136 on both transmit sample FIFOs, 65
on both basis queues). Line coverage of rtl/ over the CI cases is 95.6% (4,924 of 5,151
lines).

In burst and dpreset the merge start was held until 126 sample pairs waited on link B
(129 on link A), and the run at one pair a cycle was 240 pairs. The b FIFO reached 240,
the bound of the specification, and the trailers of the held symbols still had 2,828 and
2,837 ns of lead, because the catch-up also fills the transmit FIFO above its threshold.
In crclast and faults the frames dropped after their last sample carry ABT at the CRC
position after eight zero words. The projection drops the tones still in its lanes at the
abort, so these frames end in zeros from tone 55 in a projected symbol and from tone 62
in a symbol sent in warm-up, which bypasses the lanes. In the residual case the flat user's E_res reads zero on both projected symbols
(the clamp), the full-scale user reaches E_h = 2.12e12 and the low-level user 133,242. In
fullrange the flat user at full scale gives E_h = 2.64e13 in R0 to R2.

`make sim-netlist` at e806c52 ran the smoke case on the synthesized netlist in 9 min
40 s. It passes, with the 12 trailers and the residual registers as in the RTL run. The
residual case was run again at the commit after e806c52, with writes to 0x102000 and
0x1020A9 before its mid-run read. Both writes were answered with status 0 and changed
nothing.

Failures seen on the way
------------------------

- The bench of 900cf77 against the release RTL (before the trailer) failed every symbol
  frame at 2,072 words, first differing word 2,069 (trailer R0), and crclast failed on ABT
  straight after the last block (2,073 words). With the projection and transmitter of
  73a7c73 and 4d9878c every trailer matched, and only the residual register reads failed,
  with a nonzero status, until the scheduler change was merged at aa451c0.
- A trailer word planted in the expected data (R5 of symbol 0 on link B, bit 4) fails on
  the smoke and faults runs, in every CI run, and on the stand-in.
- The first hold of the merge start forced and released go on the rising clock edge.
  Some merge flops then took the released value and some did not, the START of symbol 2
  was popped without opening the symbol, and a second start went out with H2 and H3 as
  its header (symbol 0). The hold now moves on the falling edge.
- With the merge start held until 240 pairs waited on both links, the run was 456 pairs
  and the b FIFO reached 456. Symbol 2 came out with ABT from tone 16, the transmitter
  counted an underrun, and the stream did not recover. This was one run of the burst case
  with the hold changed and is not committed. The specification takes the 240 pairs from
  the receive FIFO bound of one half waiting for the other, but when both halves wait the
  run at one pair a cycle is about 1.9 times the backlog, because entries keep arriving.
  A backlog of 126 pairs (about 2.1 us of hold) already gives the 240-pair run. Nothing in
  normal operation was seen to hold both halves that long.
- The flat user's update from a rank-one covariance takes 12,855 clk_upd cycles, longer
  than the 133 us between symbols of the short cases, so the next fold found the engine
  busy. The residual case marks those two updates as skipped.

Not checked
-----------

- The "any" rule of the residual registers, for a user whose last symbol lost its fold,
  is not reached in a run, because the users of resets and skips sound again after the
  lost fold. model/tests/test_vectors.py covers the rule.
- The stream probes exist only in RTL runs, so the stand-in and netlist runs report no
  lead.

Release run at 67a32a4
----------------------

``make release`` ran every top-level case from a clean clone of 67a32a4
(runs/release). The wall times are from that run. The first release
attempt, at 172ed9e, gave the same latencies, counters and FIFO marks for
every case below and failed only on the netlist probes
(tb/netlist/fifo_probes.py), which 67a32a4 fixes. All cases pass and every
output word matches the model. The transmit-pin and first-access failures
of the earlier runs below are gone: reg_xing waits while a domain's reset
is requested, and rst_tx clears the serializers.

=============  =====  =======  =====  ==================
Case           Set    Symbols  Wall   Latency (us)
=============  =====  =======  =====  ==================
smoke          CI     6        18 s   3.057 to 4.872
faults         CI     12       46 s   3.043 to 4.879
resets         CI     5        25 s   3.042 to 4.866
firstaccess    CI     1        8 s    3.062
checksum       CI     1        12 s   3.053
delay          CI     4        14 s   3.057 to 4.872
xcheck         CI     1        26 s   not measured
lock           more   5        31 s   3.043 to 4.881
clockloss      more   4        19 s   3.057 to 4.881
power          more   16       43 s   3.057 to 4.873
txfull         more   3        19 s   3.046 to 4.871
skips          more   11       32 s   3.048 to 4.872
basisloss      more   7        21 s   3.057 to 4.871
full           full   40       141 s  3.034 to 4.866
=============  =====  =======  =====  ==================

In the release run the first-access probe took the first possible launch
from reg_xing's own dst_requested, so that part of its check followed the
code under test. Since 2e91e94 the probe takes it from the
destination's reset instead. With that probe firstaccess passes with
source and destination idle 0 in every domain, 13 to 17 destination cycles
after the release, and it fails three accesses when reg_xing launches a
cycle late (src_valid registered, planted in a copy of the tree).

Symbols counts the symbols whose latency was measured. Line coverage of
rtl/ over the CI cases is 94.4% (4,671 of 4,946 lines). In the full case
every update took 9,903 clk_upd cycles, and the high-water marks were 104
of 1,024 on the link A receive FIFO, 3 on link B, 135 on both transmit
sample FIFOs and 65 of 512 on both basis queues. In the lock case the
receivers relocked within 1,649 link cycles on link A and 104 on link B
(registers 0x300015 and 0x400015, limit 12,000). The four-state run found
no unknown control output after reset, and a planted unknown output was
reported.

Reset, transmit and host cases at main df04ddc
----------------------------------------------

We added the cases firstaccess, checksum and delay to the CI set and txfull, skips and
basisloss to the more set, and put the returning-clock watch on every case. The runs below
are of the tb branch at 5d120e2, which is main at df04ddc with the testbench of this
branch, and gave the same results as the first round at afe6006. The commands were
`tb/top/run.sh`, `tb/top/run.sh more` and `tb/top/run.sh full` (Verilator 5.046, Icarus
13.0 for xcheck). The full case was run at afe6006.

The CI set took 4 min 13 s to 4 min 18 s with the cases one after another, at a load of 3
to 10 from other jobs. From the commit after 5d120e2 it runs smoke first, which builds
the simulator, and then two lanes side by side (faults and xcheck, and resets,
firstaccess, checksum and delay). From an empty build folder that took 2 min 57 s at a
load of about 6.5, of which about 60 s is the Verilator build.

=============  =====  =======  =====  ==================  =======================================
Case           Set    Symbols  Wall   Latency (us)        Result
=============  =====  =======  =====  ==================  =======================================
smoke          CI     6        21 s   3.025 to 4.863      pass
faults         CI     18       47 s   3.035 to 4.866      pass
resets         CI     10       28 s   3.025 to 4.848      pass
firstaccess    CI     1        10 s   3.054               fail, reads with a stopped rx clock
checksum       CI     1        11 s   3.045               pass
delay          CI     4        19 s   3.025 to 4.863      pass
xcheck         CI     1        32 s   not measured        pass
lock           more   12       32 s   3.025 to 4.864      pass
clockloss      more   6        23 s   3.025 to 4.839      fail, transmit pins move after return
power          more   16       41 s   3.025 to 4.865      pass
txfull         more   6        17 s   3.037 to 4.863      pass (TONES=128)
skips          more   12       39 s   3.025 to 4.864      pass
basisloss      more   8        32 s   3.025 to 4.862      fail, transmit pins move after return
full           full   40       231 s  3.026 to 4.851      pass (at afe6006)
=============  =====  =======  =====  ==================  =======================================

Line coverage of rtl/ over smoke, faults, resets, firstaccess, checksum and delay is
94.6% (4,769 of 5,041 lines).

Each new case was seen to fail without its behaviour, either on the RTL before that
behaviour was merged or with a fault planted in a copy of the tree, with the testbench of
this branch:

============  ======================================  =========================================
Case          Run against                             What failed
============  ======================================  =========================================
delay         RTL of 320eae8 (DELAYG)                 every tap write and read after the first
                                                      failed its status check
txfull        RTL of 78eb3c2 (before the cut rule)    link A sent the symbol it had not
                                                      started, link B's cut frame ended with
                                                      EOF, symbol 2 wrong from word 2,227
skips         RTL of 320eae8 with upd_busy blind to   user 17 skips 0 (1), 0x100014 7 (6),
              both crossing holds                     0x100015 1 (2)
checksum      RTL of 320eae8 (no check)               both bad-checksum requests answered, the
                                                      dropped write landed (0x100002 = 123)
checksum      f6dbda0 with the checksum ignored in    the same
              eth_rx_parse.v
firstaccess   RTL of 320eae8 (no 0x000007)            every pulse write status 2, no access
                                                      waited at its crossing
firstaccess   f6dbda0 with reg_xing's valid           every access one source cycle late
              registered once more
clockloss     RTL of 320eae8 (synchronous reset       link A's receive FIFO written on the
              assertion)                              second edge of the returned clock
basisloss     afe6006 with the basis queue's write    the basis frame of symbol 2 sent after
              side off the clk_dp reset               the clk_dp reset
============  ======================================  =========================================

The basisloss case passes its basis checks on the RTL of 78eb3c2 too, so the transmit
reset rules of the interface describe what the transmitter already did there.

The checker plants on the txfull run also showed that a cut frame sent by a link whose
transmitter had not started it, and a filled FIFO below its required level, each fail.

Failures found
--------------

A register read sent while a receive clock is stopped comes back with status 3. The
firstaccess case stops link A's forwarded clock, reads 0x000003 (clk_rx_a in reset,
because the supervised domains assert their reset without a clock), sends a read of
0x300013 and restarts the clock 10 us later. The crossing's destination side cannot raise its hold without a clock, so
the source launches the request at once (96.96 us), and when the clock returns
(106.21 us) the hold rises on both sides and reg_xing cuts the request with status 3
(106.24 us). The write of the next step, sent the same way, passes. The same happens on
link B. The access needs the crossing held from the clk_eth side while its domain is in
reset without a clock. It is open.

The transmit data pins move after the transmit clock returns although rst_tx is already
asserted. In clockloss and basisloss the PLL output that feeds the transmit edge clock is
stopped for 10 and 3 us. rst_tx is high from the first edge back, yet tx_a_data and
tx_b_data change within the first nanoseconds (9 changes before the release in
clockloss, 3 in basisloss). We take this to be the serializers shifting out the words
they held at the stop and then the reset word, which the output register takes on the
first edges. The receive domains write nothing in the same window (0 write edges on every
return). It is open.

Observations
------------

- An access held by a 0x000007 pulse reaches the register port 17 (clk_dp), 13
  (clk_upd) and 15 (clk_tx) cycles after the release, and one held by a stopped receive
  clock 16 cycles after it, with no idle cycle on either side of the crossing.
- The slowed transmit clock in txfull cut symbol 2 after word 2,225 (tone 68) on both
  links. The held read side cut symbol 1 while link A had not started it, so only link B
  sent it, with ABT, as the interface states.
- After the clk_tx reset in txfull the next basis frame left 34.5 us after the release,
  one symbol frame of 128 tones.
- In delay, link A lost lock once while pair 3 moved to 100 taps and relocked in 4
  cycles. A read straight after the last write showed 0x12C (bit 8 set, tap 44).

Not checked
-----------

- The transmitter counters of clk_tx and the stream counters other than the update
  counters are not compared after a reset of their domain.
- Line coverage of the more set is not measured.
- The smoke case was not run on the synthesized netlist in this round, although
  tb_top.v and tb_link_monitor.v changed (new script steps and a basis frame count,
  unused by the smoke case).


Rerun at commit 77ed8f8
-----------------------

After the projection and covariance closure changes, every case was run
again at commit 77ed8f8: smoke, faults, resets and xcheck inside a CI run of
a clean clone, and lock, clockloss, power and full from an archive of the
commit. All pass, every output word matches the model, and the latency
stays between 3.00 and 4.85 us (full: 3.007 to 4.836 us over 40 symbols).
The full case shows the same high-water marks as at 205d2d4 (105, 3, 135,
135, 65 and 65) and 9,903 clk_upd cycles per update.

Rerun at commit 205d2d4
-----------------------

All cases were run again from an archive of commit 205d2d4, which has the
second Gram-Schmidt pass in the update engine and link_tx sending a queued
basis frame from idle. The command was `tb/top/run.sh smoke faults resets lock
clockloss power full xcheck coverage` (6 min 40 s in all). Every case passes.
Every symbol frame and every basis frame matches the model, the last basis
frame of each run included, and every compared counter holds its value.

=========  =====================  ==================
Case       Latency (us)           Result
=========  =====================  ==================
smoke      3.015 to 4.821         pass
faults     3.002 to 4.823         pass
resets     3.025 to 4.816         pass
lock       3.001 to 4.806         pass
clockloss  3.015 to 4.820         pass
power      3.015 to 4.822         pass
full       2.991 to 4.811         pass, 40 symbols
xcheck     not measured           pass, no unknown output after reset
=========  =====================  ==================

In the full case (TONES=768, users 0 and 17, 20 occasions each, frame starts
30,000 link cycles apart) every update took 9,903 clk_upd cycles, and the
high-water marks were 105 of 1,024 on the link A receive FIFO, 3 on link B,
135 on both transmit sample FIFOs and 65 of 512 on both basis queues. Line
coverage of rtl/ over smoke, faults and resets is 94.0% (4,595 of 4,886
lines). The figures further down are from the earlier runs at commit
0813c7c.

These runs put wrasse_top in the testbench of tb/top and compare every outgoing word with
the vectors of model/vectors.py. The short cases run with TONES=64 and frame starts
16,000 link cycles apart (MIN_SPACING 15,990), the full case with TONES=768 and the
30,000-cycle spacing. Link A runs at +80 ppm drifting to +100 ppm over the first
millisecond and link B at -70 ppm. Verilator 5.046 (--binary --timing --coverage-line)
ran every case and Icarus 13.0 ran the four-state check. The commands were
`tb/top/run.sh` (the CI set), `tb/top/run.sh lock clockloss power` and
`tb/top/run.sh full`.

Results
-------

The first runs were made against the RTL of the shared working tree, which still held
uncommitted versions of proj_top.v and proj_lane.v. The table is from the runs at commit
b92e445, in which all of rtl/ is committed.

=========  =======  =========  ==========  ====================  =========================
Case       Symbols  Sim time   Wall clock  Latency (us)          Result
=========  =======  =========  ==========  ====================  =========================
smoke      6        1.1 ms     16 s        2.98 to 4.80          last basis frame missing
faults     18       2.9 ms     33 s        2.98 to 4.80          last basis frame missing
resets     10       1.9 ms     21 s        2.99 to 4.78          last basis frame missing
lock       12       2.3 ms     27 s        2.99 to 4.80          last basis frame missing
clockloss  6        1.1 ms     15 s        2.98 to 4.80          last basis frame missing
power      16       2.3 ms     38 s        2.98 to 4.80          last basis frame missing
full       40       11.0 ms    148 s       2.97 to 4.79          last basis frame missing
xcheck     1        0.06 ms    17 s        not measured          pass, no unknown output
=========  =======  =========  ==========  ====================  =========================

In every case each symbol frame matches the model word for word, including the aborted
and cut ones up to their drop point, and every basis frame matches except the last one
of the run. Every host response is good, and every compared counter holds its expected
value. The CI set (smoke, faults, resets, xcheck, planted faults and coverage) takes
2 min 29 s including one Verilator build of about 50 s. Line coverage of rtl/ over
smoke, faults and resets is 93.6% (4,424 of 4,725 lines), with eth_mdio.v (44%),
upd_rsqrt_table.v, dp_regs.v, reg_xing.v and upd_top.v lowest.

High-water marks of the full run, where frames start 30,000 cycles apart:

==========================  =====  =====
FIFO                        Mark   Depth
==========================  =====  =====
link_a_rx.samples           105    1024
link_b_rx.samples           3      1024
link_a_tx.samples           135    1024
link_b_tx.samples           135    1024
link_a_tx.bases             65     512
link_b_tx.bases             65     512
link_a_tx.closes            1      16
link_b_tx.closes            1      16
eth.rx_fifo                 3      1024
==========================  =====  =====

Link A fills to 105 entries because it runs 170 ppm fast of link B, so its halves arrive
up to 1.7 us early by the end of the 11 ms run and wait in the merge. The short cases
stay below 242 entries, reached when a half waits out the 4 us merge timeout. The update
engine took 6,495 clk_upd cycles for every update (72 us), against the 18,000-cycle
budget.

Relock times read from the receivers in the lock case, against 12,000 cycles (100 us):

====================================  ==========  ======
Loss of lock                          Link        Cycles
====================================  ==========  ======
from H2 or H3, over two blocks        A, B        1,559
mid-payload, over two blocks          A, B        527
in the trailer                        A, B        40, 44
in idle (800 ns of random bits)       A, B        100, 104
from 100 words before SOF to 3 us in  A           1,649
====================================  ==========  ======

Failures found
--------------

Negative basis components were sent as 0x7FFF. The first runs showed every basis frame
wrong from its first negative word on (for example vector 0 antenna 0 Q as 0x7fff where
the model has 0xeefe), while every symbol frame matched. In link_word of proj_top.v the
concatenation {value[17], value} is unsigned, so the sum, the shift and the comparisons
were unsigned and every negative value saturated high. The concatenation is now cast to
signed, and the same runs then matched every basis word up to the last frame.

The last basis frame of a run never leaves. link_tx sets basis_next only at the trailer
or the ABT of a frame, so a basis committed in idle waits for the end of the next symbol
frame. In every run basis frame k went out right after symbol frame k+1, and the basis
of the last symbol stayed queued, although the run idles for more than 380 us after it.
This is the only remaining failure, two lines per case (one per link). It is open.

Basis frame H2 after a reinitialization counted every basis since power-up (4 where the
model has 1 in the faults case, 2 where it has 1 in the resets case). Commit 0813c7c
restarts the count at reinitialization in the RTL and the model.

=========  ==========================  ==========================
Case       First runs                  After the fixes
=========  ==========================  ==========================
smoke      12 failures                 2 (last basis frame)
faults     27 failures                 2 (last basis frame)
resets     12 failures                 2 (last basis frame)
full       80 failures                 2 (last basis frame)
=========  ==========================  ==========================

Observations
------------

- A register read sent while link B's clock was stopped came back with status 3 about
  6 us later, when the domain's reset asserted on the returning clock, and not after the
  4,096-cycle time-out that the interface gives. The domain is not in reset while its
  clock is stopped, because the reset asserts on clock edges. The resets case now sends
  that read just after the clock returns, and it lands 16 clk_rx_b cycles after the
  release.
- After a soft reset the first register access reached the domain 117 to 163 cycles after
  the release, because the host port serves one request at a time and the access can only
  follow the release write. The first stream transfer came 16 cycles after the clk_tx
  release, and with the next frame (about 14,000 cycles) after the clk_dp, clk_rx_a and
  clk_rx_b releases, because the frame in flight is discarded.
- Stream control, lambda and the user configs return to their reset values on a clk_dp
  reset, and the testbench writes them again. The interface note does not say this.
- The clk_dp reset in the middle of a fold left the user invalid, and the unit restarted
  it at its next symbol as the model predicts. The clk_upd reset with an update in flight
  produced no commit, and the user's later symbols matched the model with the older basis.

Not checked
-----------

- The smoke case was not run on the synthesized netlist.
- Counters that the scenario does not fix are printed but not compared: soundings under
  500 us, frame-sync pulses, per-user dropped symbols, last symbol and largest mantissa,
  and the transmitter's sent counts. Counters of a domain that was reset in the run are
  not compared.
- No case fills the basis queue or skips an update.
- The Makefile declares sim, sim-full and sim-x without rules, so `make sim` does not run
  this testbench yet. `make unit` runs `tb/top/run.sh` with no argument, which is the CI set.
