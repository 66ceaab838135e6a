Specification
=============

wrasse-srs keeps a 32x32 covariance with a forgetting factor for each of 64
user ports, tracks its four dominant eigenvectors by orthogonal iteration,
and projects every least-squares (LS) estimate onto the basis committed
before that estimate's symbol arrived. This note gives the arithmetic and
the unit interfaces that the RTL and the bit-exact model (model/wrasse/)
share. The model is the reference for every output word. Where this text and
the model differ, the model wins and the text is corrected.

Rates and sizing
----------------

The front end sends 32 antennas x 768 tones x 4,000 symbols a second, which
is 98.3 M samples a second or 3.146 Gb/s of payload. The two links carry
2 x 4 pairs x 480 Mb/s = 3.84 Gb/s. An incoming symbol frame is 24,776
words, which is 206.5 us at 120 MHz (an outgoing one is 8 words longer), and frame starts are at least 30,000 link cycles
(250 us) apart, so at least 5,224 words (43.5 us) of idle follow each frame.

A frame arrives as one burst, so every clk_dp unit is sized for the rate
inside a frame. A block of 516 words carries 16 tones, so a tone arrives
every 32.25 link cycles, or 33.6 clk_dp cycles.

==========================  ===================  ==========  ==========
Unit                        Work                 Available   Busy
==========================  ===================  ==========  ==========
Merge, sequence removal     16 pairs per tone    33.6        48%
Covariance lane             88 MACs per group    134.4       65%
Projection lane             258 cycles per tone  268.8       96%
Update engine               one user per period  22,500      see below
==========================  ===================  ==========  ==========

The update engine must finish within 18,000 clk_upd cycles (200 us) from
the input handshake to the output handshake. The fold ends at most 209 us
after the header of its symbol, so the commit comes by 410 us, before the
user's next header at 500 us or later.

Buffers
~~~~~~~

The receive FIFO holds 1,024 entries per link. A link writes one sample
entry every 2.02 link cycles inside a frame. The merge waits for the later
half of a symbol for at most the merge timeout (4 us, 480 link cycles), so
the earlier half fills at most 240 entries before it is paired or dropped.
When both halves wait at their starts behind a low ready, both FIFOs fill
at 0.476 entries a cycle, and the merge drops the symbol after 256 such
cycles, so each FIFO holds at most 122 samples of it at the release.
The merge reads one entry a cycle per link at 125 MHz, which is more than
twice the write rate, so the FIFO drains after pairing. The 200 ppm
between the link clock and ours changes a frame's length by 5 words and is
absorbed in the same way.

The transmit sample FIFO holds 1,024 entries per link and starts a frame
once 128 entries (8 tones) wait behind its start token. The outgoing frame
has the blocks of the incoming one at the same rate up to 200 ppm, so
the 128 entries cover the jitter of the reordered projection output and the
5 words of drift per frame. The basis queue holds 512 entries, of which two
basis frames use 134.

The projection never waits for the transmit FIFOs, so their write side
decides what a refusal costs. Each link raises a refusal flag from flops
only: its sample FIFO level and close queue level as they stood a cycle
earlier, and its crossing's hold. Both links register the OR of the two
links' flags and decide on that register (link_tx_fifo, wrasse_top), so a
symbol is cut on both at the same word, as the interface note describes
under Cut symbols. The two transmit units sit far apart on the left edge,
and this way the far link's flags pass through at most two LUTs into one
register and never reach the cut logic itself. The price is a cycle of age.
A sample FIFO takes a word only while fewer than 1,020 entries were in use
two cycles earlier, fewer than eight frame closes waited to cross two cycles
earlier, and its crossing did not hold in the cycle before.

We size the limits as follows:

- A word taken in cycle t sits in the write register in t + 1 and is counted
  in the level from t + 2. The level of t - 2 therefore misses the words
  taken in t - 3 to t. With at most 1,019 entries shown, those four words
  bring the FIFO to 1,023, and the abort close that replaces the next,
  refused word takes the last of the 1,024 entries.
- A close reaches the close queue through a four-cycle delay line and is
  counted in its level six cycles after it is taken. The level of t - 2
  misses the closes taken in t - 7 to t, so seven waiting closes, those
  eight and one abort close fill the 16 entries exactly.
- A hold lasts eight cycles or more. A word taken in its first cycle, before
  the refusal rises, leaves the write register while the crossing still
  holds, so the held FIFO refuses it and it is lost with the cleared
  entries.

A cut needs a full FIFO or a clk_tx reset. In operation the FIFO
does not fill (136 entries at most in the 768-tone run, runs/top-sim at
commit 51848f9).

The basis queue takes words only while its crossing is not held, because
the scheduler queues a frame only when at most one frame waits. It judges
that on both queue levels as they stood a cycle before its decision. No
basis word is written between the end of one commit and the decision on
the next, so the older level can only be higher, and tb/queue_room proves
that neither queue ever holds more than two frames. A frame that
loses a word to a hold, or whose start a unit reset clears, loses the rest
of its words as well. After a clk_tx reset no basis frame starts for one
outgoing symbol frame (8 + 516 x BLOCKS + 8 link cycles), so a receiver has
left a frame that the reset cut without its CRC before the next one begins.

Latency
~~~~~~~

==================================================  =========
Step                                                us
==================================================  =========
Deserializer, receive FIFO                          0.2
Skew between the two links, at most                 2.0
Sequence removal and averaging                      0.1
Basis broadcast at the header                       1.0
Projection of the last tone                         2.1
Transmit start threshold (128 entries)              2.2
Reorder, transmit FIFO, serialization               0.8
Total                                               8.4
==================================================  =========

The limit is 20 us from the last input sample to the last projected sample.
The table is a budget. The top-level runs measure 3.03 to 4.88 us at the
pins (runs/top-sim, commit 51848f9), because the broadcast and the transmit
threshold overlap the projection of the first tones. A start held about 248
cycles (the burst case) gives 6.69 us.
The outgoing frame is only the 8 trailer words longer than the incoming one
(24,784 against 24,776 words, well inside the 30,000-cycle spacing), and
basis frames use only the idle time after a symbol frame, so the latency
does not grow from symbol to symbol.

Resources
~~~~~~~~~

The unit figures below are from yosys synth_ecp5 of each unit alone at
commit db21ab7, and for the projection with its residual path at 73a7c73
(runs/unit-synth). The whole design gives the same totals (runs/pnr-full,
runs 3, 10 and 11).

================================  ====  =====  ==============================
Unit                              EBR   Mults  Note
================================  ====  =====  ==============================
Link receive (2)                  4     0      receive FIFOs
Sequence table, averaging         24    8      16 x 768 x 32 bits
Covariance (6 lanes)              84    18     11 store + 3 partial sums each
Update engine                     6     17     buffers, V and Q memories
Projection (8 lanes)              25    35     16 central + 1 per lane
                                                 + b FIFO
Link transmit (2)                 6     0      sample FIFOs, basis queues
Ethernet port                     4     0      receive FIFO, request, response
Scheduler                         1     0      statistics
Flash port                        1     0      page buffer
Total                             155   78     of 208 EBR and 156 mults
================================  ====  =====  ==============================

The requirements give 154 block RAMs and 80 multipliers for the units they
list, and those units stay within both. The flash port, which they do not
list, adds one EBR (Configuration flash update below). The residual path grows the projection by one EBR
(4.2%), three multipliers (9.4%) and 621 LUT4 equivalents (7.7%), each
under the requirements' tenth (runs/unit-synth). The partial sums take a third EBR per lane because 42-bit
sums are needed (second review, case 1). That is paid for by the projection,
where one EBR per lane holds both basis halves and the input ping-pong sits
in LUT RAM, and by the update engine, which reads the covariance straight
from its input buffer. At commit 49ce957 (release 1.4) synthesis maps the
whole design to 28,938 LUT4 and 5,610 CCU2C cells, which is 40,158 LUT4
equivalents (two per CCU2C) against the requirements' 47,000
(runs/release).

Chain parameters
----------------

The parameters below were chosen from the 768-tone NMSE runs of the model
(runs/model-experiment). Each is a constant of model/wrasse/fixed.py, and the
RTL takes the same value as a register reset value or a parameter.

==================  ===============  =========================================
Parameter           Value            Reason from the runs
==================  ===============  =========================================
Forgetting factor   0.75 (98,304 in  A longer memory gains at most 0.02 dB at
lambda              Q0.17)           occasion 20 and recovers more slowly
                                     after the directions change (5 occasions
                                     at 0.75, 9 at 0.875).
Iterations          3                Occasion 2 reaches -8.69 dB against -8.38
                                     with 2 and -8.75 with 4.
Warm-up count       1                At occasion 1 projection on the initial
                                     basis is worse than LS for 11 of 16
                                     users, and from occasion 2 every user
                                     gains at least 8.2 dB.
Initial basis       DFT columns 0,   Within 0.3 dB of unit-vector starts at 3
                    8, 16 and 24     iterations at every occasion.
==================  ===============  =========================================

The warm-up count is a per-user register. Its value after power-up is
given with the per-user block (interface.rst, Stream registers).

Resets and mode changes
-----------------------

Every domain has its own reset, released synchronously in its own clock.
The three supervised domains (clk_rx_a, clk_rx_b, clk_tx) assert it without
a clock, so a returning clock meets reset on its first edge, and every
other domain asserts it synchronously (clocks.rst). No port accepts a transfer while the logic behind
it is in reset, and every crossing resets as a unit, so the domain on the
other side holds until both have cleared their pointers or toggles.
Covariances, bases, exponents, per-user state and statistics and the
sequence table sit in memories without reset and survive every domain reset.

==============  ==============================================================
Domain reset    Effect
==============  ==============================================================
clk_rx_a,       The receiver loses lock and its counters clear. The receive
clk_rx_b        FIFO goes into hold, so the merge aborts a symbol in progress
                on both halves and discards the other link up to its next
                start token. LOADN returns every pair's DELAYF to 21
                taps. After the reset each pair steps to its target tap,
                which the reset keeps, and the receiver then relocks on
                three idle training groups and accepts the next SOF. An
                eye scan in progress is abandoned.
clk_dp          The symbol in flight is dropped and the stream restarts at the
                next start tokens. Stream registers return to their reset
                values (stream enable 0, lambda 0.75, merge timeout 500), so
                the host must enable the stream again. The per-user
                configuration sits in memory and survives. An outgoing frame
                under way, symbol or basis, is closed with ABT,
                because its transmit FIFO resets with the domain, and the
                frames queued behind it are lost. A user whose fold or
                commit was cut keeps its valid bit clear and is reinitialized
                at its next symbol. An update in flight is dropped with its
                crossing.
clk_upd         The update in flight is abandoned without a commit (see update
                outcomes below). The user keeps its committed basis, and its
                next update starts from it.
clk_tx          Outgoing frames under way stop at once without a close and
                the link resumes with idle training groups, which a receiver
                drops by its framing checks. The transmit FIFOs clear, the
                symbol being written is cut at their write side and counted,
                and basis frames wait one symbol frame after the release.
clk_eth         Every other domain is reset with it, because the register bus
                and the clock supervision run on clk_eth.
clk_rgmii_rx    A host frame in progress is dropped.
==============  ==============================================================

Mode changes:

- A user is reinitialized by the host (per-user config bit 31), when its
  port is reassigned, or when a reset cut its fold or commit. Its valid bit
  is cleared, and at its next symbol the accepted-occasion count restarts at
  0, the fold treats the stored covariance as zero with exponent 0, and the
  initial basis is used for projection and as the start of the update. A
  reinitialization that meets a symbol, fold or commit of the same user
  leaves them as they are. That symbol folds onto its stored covariance and
  commits as usual, the valid bit still reads clear when they end, and the
  reinitialization takes effect at the next symbol.
- While the accepted-occasion count is below the user's warm-up count, the
  output carries the LS estimate and H0 bit 8 is set. The covariance is
  folded and the basis updated as usual.
- A frame whose SOF comes sooner than 29,990 link cycles after the previous
  one is dropped by its receiver and counted there. The other half of that
  symbol finds no partner and is dropped after the merge timeout.
- A user that sounds less than 500 us after its previous symbol is
  processed and counted. Its projection uses the basis committed before its
  header, which can still be the one before the previous symbol's update.
- The stream enable, like the per-user configuration, is read once at the
  symbol's start. A symbol whose start finds the stream or its user
  disabled is drained and counted at 0x10001B only. It is not a sounding, so
  it changes neither 0x100019 nor any per-user word.

Update outcomes
~~~~~~~~~~~~~~~

Every accepted symbol is folded, and the accepted-occasion count (per-user
field 1) moves when its fold starts. What follows the fold is one of four
outcomes. They depend on timing and on resets, which the model does not see,
so the model takes the outcome of each symbol as an input
(Chain.symbol in model/wrasse/chain.py).

==========  ==============================  =================================
Outcome     Cause                           Result
==========  ==============================  =================================
update      the engine is free when the     The update runs from the
            fold ends                       committed basis, is committed and
                                            queues a basis frame.
skip        the engine is busy when the     No update starts. The basis is
            fold ends, or the update        kept and no basis frame is sent.
            crossing is held because
            clk_upd is in reset
abandon     clk_upd is reset while the      The update is dropped without a
            update is in flight             commit. The basis is kept and no
                                            basis frame is sent.
fold lost   clk_dp is reset during the      The valid bit stays clear and the
            fold or the commit              user is reinitialized at its next
                                            symbol.
==========  ==============================  =================================

The scheduler treats a held update crossing at the end of a fold as a busy
engine, so an update is never started into clk_upd while it is in reset.

After a skip or an abandon the fold stands, so the covariance, exponent,
max_r and accepted-occasion count include the symbol. The user's next
symbol is projected on the basis committed before the skipped or abandoned
update, and its update starts from that basis with the newer covariance.
H2 of the next basis frame counts commits only, so it is one more than that
of the user's last basis frame.

A fold lost leaves the user invalid. Until its next symbol the per-user block
reads valid 0 and the accepted-occasion count with the lost symbol included.
At the header of the next symbol, accepted or dropped, the user is
reinitialized before its projection: covariance zero, exponent 0, initial
basis, accepted-occasion count 0 and warm-up restarted, as for a
reinitialization by the host but without a host write.

The counters move as follows (+1 or blank).

==========  ========  ========  ========  ==========  ========  ========
Outcome     0x100010  0x100014  0x100015  0x100016,   user      user
                                          0x100017    field 3   field 4
==========  ========  ========  ========  ==========  ========  ========
update      +1        +1                  +1          +1
skip        +1                  +1                              +1
abandon     +1        +1
fold lost   +1
==========  ========  ========  ========  ==========  ========  ========

A clk_dp reset clears the stream counters and a clk_upd reset the update
engine counters (0x200010 counts completed updates), so a fold lost clears
the former, and an abandon or a skip at a held crossing the latter. A
commit cut by a clk_dp reset may already be counted in 0x200010. A commit whose basis frame finds the queue full counts in
0x100018 in place of 0x100017. The per-user fields 3 and 4 sit in memory,
so they survive both resets and every reinitialization.

The scheduler decides between update and skip once the folded state has been
written back, from upd_busy. upd_busy is high while an update is in flight or
its result waits, and while either update crossing holds. A clk_upd reset
reaches clk_dp only as that hold, which rises a few cycles after rst_upd and
falls eight clk_dp cycles after both sides of the crossing have cleared, so
the outcome follows the hold as clk_dp sees it.

An update is in flight from the start of its copy into the input buffer until
the scheduler begins its commit. The input buffer drops words written while
the crossing holds, so an update whose copy meets a hold is abandoned at the
handoff and never started in clk_upd. Once the commit has begun, the result
is read from the output buffer, which clk_upd does not write again before the
next update, so a later clk_upd reset leaves the outcome an update.

Receive eye scan
----------------

Each data pair samples 480 Mb/s data, a unit interval (UI) of 2,083 ps, at
the point its DELAYF sets. The DELAYF has 128 taps of about 25 ps, so the
range is 3.2 ns or 1.54 UI and always holds at least one bit transition.
The eye scan finds, on each pair of one link, the tap that centres the
sampling point, and it needs nothing from the host but the request. The
host starts it with a write to the receiver's scan register while the link
carries idle training groups (interface.rst, Receiver registers).

Sequence
~~~~~~~~

A scan runs four steps on the four pairs of the link together:

1. Descent. The receiver leaves lock, and each pair steps from its present
   tap down to tap 0.
2. Up sweep. Every pair judges tap 0, steps up one tap, judges it, and so
   on to tap 127.
3. Down sweep. Every pair judges tap 127 again and then each tap on the way
   down to tap 0.
4. Result. The two sweeps are compared, a centre is chosen for each pair,
   every accepted pair steps to its centre and the receiver hunts for lock.

A step is one clk_rx cycle of MOVE and seven cycles without, as for a delay
write. A judged tap takes one step slot of 8 cycles (the first tap of each
sweep has no step in it), 12 cycles for the deserializer and the 19-bit
history to fill with bits taken at the new tap, and G training groups of 4
cycles. The host sets G from 2 to 18, and 16 is the value at
configuration. A tap passes on a sweep if all G groups match the training
sequence at one and the same offset of the pair's pattern match, which is
the match the hunt uses (16 offsets over the 19-bit history). With d the
descent in taps:

==========================  ====================================  ==========  ==========
Part                        Cycles                                G = 16      G = 18
==========================  ====================================  ==========  ==========
Descent                     8 d, d at most 127                    1,016       1,016
One judged tap              20 + 4 G                              84          92
Both sweeps                 2 x 128 x (20 + 4 G)                  21,504      23,552
Scan to the end of sweeps   at most                               22,520      24,568
Result and steps to centre  520 + 8 x 127 at most                 1,536       1,536
Whole scan, 120 MHz         at most                               200.5 us    217.5 us
==========================  ====================================  ==========  ==========

The descent and both sweeps take at most 24,568 cycles at G = 18, fewer
than the 24,776 words of an incoming symbol frame. A frame that starts
during a sweep therefore runs at least to the end of the sweeps, and every
tap judged after its start fails.

While a scan runs the receiver writes nothing into its FIFO, so the merge
drops the other link's halves as unpartnered, as for a link out of lock.
Both links can be scanned at once, each by its own receiver. The other
link's receive FIFO fills with at most 240 entries of a half before the
merge timeout drops it (Buffers above).

Disturbance
~~~~~~~~~~~

A tap passes for the pair only if it passes on both sweeps, and the pass
map is that combined result. The two sweeps must also agree. An edge lies
between taps t - 1 and t (t from 1 to 127) where the pass result changes,
and it is rising if tap t passes and falling if tap t - 1 passes, counted in
the direction of rising taps on both sweeps. Every edge of either sweep must
have an edge of the same kind on the other sweep no more than 2 taps away.
An edge without such a counterpart, including an edge of one sweep where
the other has no edge at all, marks the scan disturbed. A disturbed scan
moves no pair to a centre, and every pair returns to its delay before the
scan.

A frame that starts during the up sweep makes every later tap of that sweep
and every tap of the down sweep fail, so the pair's edges before the frame
have no counterpart. A frame that starts during the down sweep leaves the
up sweep's edges below the start without a counterpart in the same way.
Random bits near a transition move an edge by a tap or two between sweeps,
which the 2-tap window accepts. A tap inside a transition can still pass on
one sweep by chance, and such an island has two edges without a
counterpart, so a clean scan then reads disturbed. Inside the transition 8
of the 16 bits of a group are random, at the places where a shift by one
bit differs, so a group matches at one of the two neighbouring offsets with
a probability of 2 x 2^-8, and G groups at the same offset with
2 x 2^-8G. A scan judges about 150 taps inside transitions on the four pairs
over both sweeps, so about 1 clean scan in 200 reads disturbed at G = 2,
1 in 50,000 at G = 3, and fewer than 1 in 10^7 from G = 4. A disturbed
scan changes no delay and can simply be repeated, and a host that wants a
result at the first request uses a G of 4 or more. A frame that starts
during the descent makes every tap fail on both sweeps, so the scan is not
disturbed but every pair fails for lack of a passing tap.

Centre
~~~~~~

A run is a set of consecutive taps with the same combined result. A
passing run is bounded when the taps on both sides of it fail and lie
inside the range. The centre is chosen per pair as follows:

- Bounded rule. If the pair has a bounded passing run, it takes the widest
  one, and the lowest of equal width. Its first tap s and last tap e are
  reported, and the centre is floor((s + e) / 2). This rule needs no tap
  size.
- One-transition rule. If every passing run touches tap 0 or tap 127, and a
  failing run [f0, f1] lies inside the range with passing taps on both
  sides, that run is the transition. There is at most one such run,
  because two would bound a passing run between them. The centre is
  placed half a UI from its middle, 42 taps at the nominal 25 ps, on the
  side of the longer passing run: ceil((f0 + f1) / 2) - 42 if the run
  below (f0 taps) is longer than the run above (127 - f1 taps), and
  floor((f0 + f1) / 2) + 42 otherwise. A middle between two taps is
  rounded away from the centre, which shortens the step by half a tap.
  f0 and f1 are reported as the chosen run.
- No transition. A pair whose taps all fail, or that has no bounded
  passing run and no failing run inside the range (all taps pass, or one
  passing run touches one end and one failing run the other), has no
  centre.

The longer passing run always keeps the point inside the range. If the
run below is longer then f0 + f1 > 127 and the centre is at least
64 - 42 = 22, and otherwise at most 63 + 42 = 105.

Acceptance. A pair is accepted if it has a centre c and every tap from
c - 7 to c + 7 that lies inside the range passes. That is 7 passing taps
(175 ps) between the point and a failing tap found on either side, which
covers the budget's drift over PVT (+-150 ps) and one tap. A bounded run
therefore needs at least 15 taps, and a run of 14 fails. An accepted pair
steps to its centre, which becomes its target. A pair without a centre or
with a failing tap inside the 7-tap margin fails, returns to its delay
before the scan, and the status names it.

Error of the one-transition rule. Half a UI is 1,041.7 ps. The ends of the
failing run are whole taps, so its exact middle lies within half a tap of
the data change, and with the rounding above the centre lies between 41
and 42.5 taps from the change. That is 820 to 850 ps at 20 ps a tap and
1,230 to 1,275 ps at 30 ps, so the point is off the eye centre by at most
221.7 ps at 20 ps and 233.3 ps at 30 ps, under 0.24 ns, and by at most
20.8 ps at the nominal 25 ps. Without the rounding away from the centre
the step could reach 43 taps and the error 248.3 ps at 30 ps. The receive
budget carries +-233 ps for the DELAYF
setting (timing.rst, LVDS receive). The bounded rule is off by at most half
a tap plus any difference between the two edge regions of the run, and the
unit bench holds it within 3 taps of the eye centre.

Pair skew after a scan. The hunt takes pair 0 at offsets 6 to 9 and the
other pairs within 6 bit times of it. Two pairs of almost the same phase
can take opposite sides of one transition under the one-transition rule,
for example taps 22 and 104, and then sample a whole bit apart. The pairs'
skew at the pins must therefore stay within 5 bit times either way for the
hunt to lock after a scan, one bit less than the 6 the hunt accepts.

Held delays
~~~~~~~~~~~

Each pair has a target tap, written by the host or set by a scan, in a
register that a clk_rx reset does not clear. It is 21 at configuration. A
clk_rx reset (clock loss or soft reset) pulses LOADN on every pair, which
returns the DELAYF to its build-time 21 taps. When the reset ends the
receiver steps each pair from 21 to its target, and the hunt for lock
waits until every pair has reached its target. The same wait follows a
scan. Delay writes at other times move a pair while the hunt runs, as
before.

Relock after a clock loss. With every target at the far end of the range
(127), the steps from 21 take 106 x 8 = 848 clk_rx cycles, 7.1 us at
120 MHz. The hunt then needs three idle groups after the stepping, and at
most three blocks (13 us) to find them inside a frame (interface.rst,
Lock), so the relock stays well inside the 100 us of the requirements.

Modes
~~~~~

====================================  ===========================================================
Event                                 Outcome
====================================  ===========================================================
Scan request during a scan            Ignored, and G is not changed. The running scan goes on.
Host delay write during a scan        Ignored. The target keeps its value from before the scan.
clk_rx reset or clock loss            The scan is abandoned. LOADN returns the DELAYF to 21, and
during a scan                         after the reset every pair steps to its target, which is
                                      its delay before the scan. The status shows the scan
                                      abandoned.
Register access in the first cycle    Served as at any other time. A scan request there starts a
after that reset                      scan that descends from the tap applied at that moment, and
                                      a delay write sets the target the pair then steps to.
Frame starts during a sweep           The scan is disturbed (Disturbance above) and the frame is
                                      neither accepted nor counted.
Frame in progress at the request      Closed with an ABORT entry as at a lock loss, and counted
                                      as an aborted frame but not as a lock loss.
Both links scanned at once            Each receiver scans its own link. Neither link delivers
                                      frames until its scan ends and it relocks.
One link scanned, the other in use    The other link's halves find no partner and are dropped
                                      after the merge timeout, and its FIFO stays below 240
                                      entries of a half.
====================================  ===========================================================

Budget. The scan adds logic on clk_rx only: under 800 LUT4 equivalents and
1,200 flip-flops per receiver, with no EBR and no multiplier. The receiver
keeps a third of margin out of context (160 MHz).

Configuration flash update
--------------------------

The configuration flash is a JEDEC serial NOR part on bank 8, and the host
can replace the primary image in it over the register bus without a JTAG
cable. The flash port sits in the clk_eth domain behind the global
registers (interface.rst, Flash port registers), so it needs no crossing.
It drives chip select and MOSI on CSSPIN and MOSI and reads MISO, and it
drives the dedicated MCLK ball through the USRMCLK primitive, which user
logic owns once configuration is done. The port never reconfigures the
device. A new image is loaded by PROGRAMN or a power cycle from the board.

Flash layout
~~~~~~~~~~~~

The layout's capacity C is a build parameter, 2^24 bytes (128 Mbit) by
default and at least 2^23 bytes (64 Mbit). Addresses are 3 bytes, which
covers every part up to 128 Mbit.

=====================  =======================  ============================================
Region                 Addresses                Content
=====================  =======================  ============================================
Primary                0x000000 to 0x3FFFFF     image loaded at power-up and on PROGRAMN
Golden                 0x400000 to C - 257      fallback image
Jump page              C - 256 to C - 1         jump command to the golden image
=====================  =======================  ============================================

The primary region takes an uncompressed image of the LFE5U-85F, at most
2.29 MB (13,294 frames and 155 block RAMs), and the release image, which
ecppack compresses, is about 1.44 MB. Both images are packed by ecppack
without multi-boot, so their multi-boot bit is clear and their next boot
address is 0, and PROGRAMN and power-up load address 0. The device reads the
jump page only when the primary fails to configure (ECP5 dual boot). The
golden image and the jump page are written through JTAG when the board is
built, and the port refuses every program or erase that touches them.
tools/flash_image.py assembles the whole flash image from ecppack's files
and checks it (Flash image below).

Commands
~~~~~~~~

SCK runs at clk_eth / 4 (31.25 MHz) in SPI mode 0, so one bit takes four
clk_eth cycles and a byte 32 cycles (256 ns). The port uses only the
following commands, with 3-byte addresses and no dummy cycles:

======  ======================  ==============================================
Code    Command                 Use
======  ======================  ==============================================
0x9F    read identification     identification, three bytes in
0x05    read status             status command and every poll, one byte in
0x06    write enable            before every program and erase
0x03    read                    read
0x02    page program            program
0x20    4 KB sector erase       sector erase
0xD8    64 KB block erase       block erase
======  ======================  ==============================================

A host command is one write of the command register, with the address
register written before it. The port takes the command, returns status 0 at
once and works on its own, and the host polls the port status until busy
clears.

=====  =================  ====================================================================
Op     Command            Flash transfers and outcome
=====  =================  ====================================================================
1      identification     0x9F. The three bytes read are kept, and the port is identified
                          when the manufacturer byte is neither 0x00 nor 0xFF and the
                          capacity byte equals log2 C. Otherwise the cause reads 8 and the
                          port is not identified.
2      status             0x05. The status byte read is kept. A clear write-in-progress
                          bit (bit 0) clears the stuck flag.
3      read               0x03 and the address, then N bytes into buffer bytes 0 to N - 1.
                          The rest of the buffer is unchanged.
4      program            0x06, then 0x02, the address and buffer bytes 0 to N - 1, then
                          polls until write-in-progress clears.
5      sector erase       0x06, then 0x20 and the first address of the 4 KB sector that
                          holds the address, then polls.
6      block erase        0x06, then 0xD8 and the first address of the 64 KB block that
                          holds the address, then polls.
=====  =================  ====================================================================

N is the command's byte count, 1 to 256, and the address is the address
register. Every command that is taken ends exactly once, good or with a
cause, and is counted in the status. A command is refused when it ends
before any transfer, with the first cause that applies in this order: a bad
operation (0 or 7), then, for a program or erase, a stuck flash, a port not
identified, an address outside the primary region, and a program that
crosses a page (address bits 7:0 plus N above 256), and, for a read, a range
beyond C. A refused program or erase sends nothing to the flash, so no write
enable reaches it. A program or erase whose write-in-progress bit does not
clear within its timeout ends with the timeout cause and sets the stuck
flag.

Between two transfers chip select stays high for at least 8 cycles (64 ns).
A poll is a read status transfer of 2 bytes, so polls follow each other
every 72 cycles (576 ns) at most.

Timeouts
~~~~~~~~

The timeouts are derived from an assumed part whose maximum times are 3 ms
for a page program, 400 ms for a 4 KB sector erase and 2 s for a 64 KB block
erase, with typical times of 0.7 ms, 45 ms and 150 ms. The port counts in
ticks of 2^T clk_eth cycles, T = 16 in the image (524.3 us), and the
benches set a smaller T to scale time. Each timeout is about twice the
maximum time:

=============  =====  ==============  ==================
Operation      Ticks  Time at T = 16  Assumed maximum
=============  =====  ==============  ==================
Program        12     6.29 ms         3 ms
Sector erase   1,526  800.1 ms        400 ms
Block erase    7,630  4.000 s         2 s
=============  =====  ==============  ==================

The timer starts when chip select rises after the program or erase, and the
port ends the command with the timeout cause at the first poll that ends
after the last tick with write-in-progress still set. A timeout therefore
ends within one tick and two polls after its nominal time.

Time per page. A program of 256 bytes sends 260 bytes, 8,320 cycles or
66.6 us, after a write enable of 32 cycles and two chip-select gaps. After
write-in-progress clears the port sees it within two polls (144 cycles), so
its own share of a page is at most 8,520 cycles, 68.2 us, under the 0.1 ms
that the plan allows. The flash's page program, 0.7 ms typical, sets the
rest. An uncompressed image of 8,926 pages and 35 blocks then takes about
6.9 s of programming (0.77 ms a page), 5.3 s of erasing and 0.6 s of SPI
reads to verify, and a compressed one of 5,630 pages and 22 blocks about
8.5 s, plus the host's own time per page.

Identification and reset
~~~~~~~~~~~~~~~~~~~~~~~~

Programs and erases are refused until an identification since the last
clk_eth reset has found a manufacturer byte other than 0x00 and 0xFF and a
capacity byte equal to log2 C. An identification that fails the test clears
the identified flag again. An absent flash (MISO stuck at 0 or at 1) or a
part of another capacity, whose last page is not the jump page, is
therefore never written.

A clk_eth reset raises chip select by its second clk_eth edge, inside a byte
or not, and holds SCK low. When the reset ends the port is busy and
recovering: it polls the flash status until write-in-progress clears, for
at most the block erase timeout, because the flash finishes an accepted
program or erase by itself. If the bit clears the port goes idle. If not,
the stuck flag is set and the port goes idle, and it serves identification
and status commands while programs and erases are refused, so a stuck or
absent flash never shows only as busy. A status command that finds
write-in-progress clear clears the stuck flag. The recovery itself is not
counted as a command.

Modes
~~~~~

======================================  ==============================================================
Event                                   Outcome
======================================  ==============================================================
Command register write while busy,      Ignored and returns status 0. The command under way goes on,
recovery included                       and the status sets the ignored-command bit until the next
                                        command is taken. An address register write while busy is
                                        ignored in the same way.
Buffer write while busy                 Ignored and returns status 0, and the status sets the
                                        ignored-buffer bit until the next command is taken. A
                                        program therefore always sends the buffer as it was when the
                                        command was taken.
Buffer read while busy                  Served. During a read command a word can hold old and new
                                        bytes, so the buffer is meant to be read once busy is clear.
clk_eth reset during a read             Chip select rises and the read is lost. The buffer's contents
                                        are not defined after the reset.
clk_eth reset during a program          The flash programs the bytes it has taken if chip select rose on
                                        a byte boundary after the first data byte, and nothing if it rose
                                        inside a byte or before the data. Either way the port recovers by
                                        polling as above and takes no command until write-in-progress
                                        is clear. The page must be read back before it counts as
                                        written.
clk_eth reset during an erase           The flash erases if chip select rose after the last address byte,
                                        and does nothing if it rose inside the command. The port
                                        recovers as above.
Register access in the first cycle      Served. The status reads busy and recovering, and a command or
after that reset                        buffer write there is ignored as while busy.
Program crossing a page                 Refused with the page cause, no write enable sent.
Program or erase of the golden image    Refused with the region cause, no write enable sent.
or the jump page
Status that never clears                The program or erase ends with the timeout cause and the stuck
                                        flag is set. After a reset the recovery ends with the stuck flag.
MISO stuck at 0                         The identification reads 0x000000 and is refused with cause 8.
MISO stuck at 1                         The recovery after a reset ends stuck after the block erase
                                        timeout, and the identification reads 0xFFFFFF and is refused.
Part of another capacity                The identification is refused with cause 8.
Traffic on both links                   Unaffected. The port shares only the register bus with them.
======================================  ==============================================================

Flash image
~~~~~~~~~~~

tools/flash_image.py builds the whole flash image from two bitstreams that
ecppack wrote without multi-boot, the primary and the golden. It places the
primary at 0, the golden at 0x400000 and the jump page at C - 256, fills the
rest with 0xFF, and fails unless both images have the multi-boot bit clear
and next boot address 0, each fits its region, and the jump page equals the
one that ecpmulti writes for the same golden address. It also writes the
primary's bytes as a file of their own, which the host update script takes,
so the host writes exactly the bytes that the flash image holds at 0.

Budget. Under 600 LUT4 equivalents and no multiplier. The page buffer is one
EBR (64 x 32 bits with a write enable per byte) rather than LUT RAM, because
it is smaller overall. The port needs 112 LUT4 fewer and none of the 32 LUT
RAMs (TRELLIS_DPR16X4) that the buffer took in LUT RAM. This brings the
design to 155 EBR, one above the requirements' 154. The port meets 167 MHz
out of context.

Numeric formats
---------------

All rounding is round half up: add half an LSB, then shift right
arithmetically. A negative shift is an exact left shift. Saturation is
symmetric, so no stage produces -2^(n-1).

==========================  ========  ======================================
Quantity                    Format    Rule
==========================  ========  ======================================
Input sample x              16 bit    I and Q, two's complement, +-32,767
Sequence word s             16 bit    I and Q in Q1.15, host loaded
LS estimate h               16 bit    x conj(s), shifted right 15 with
                                      rounding, saturated to +-32,767
Averaged estimate g         17 bit    sum of 4 tones of h, shifted right 1
                                      with rounding (twice the mean)
Partial sum S               42 bit    exact sum of g_i conj(g_j) over 192
                                      groups, I and Q
Covariance mantissa m       18 bit    I and Q, saturated to +-131,071
Block exponent E            6 bit     per user, R = m 2^E, 0 to 63
Forgetting factor lambda    17 bit    Q0.17, unsigned, register
Basis component q           18 bit    I and Q in Q2.16 (1.0 = 65,536)
Projection coefficient c    18 bit    Q^H h shifted right 17 with rounding
                                      (units of 2 LSB of h), saturated
Projected estimate p        16 bit    Q c shifted right 15 with rounding,
                                      saturated to +-32,767
Basis word on the link      16 bit    q shifted right 1 with rounding,
                                      saturated to +-32,767
Energy E_h                  48 bit    exact sum of h_re^2 + h_im^2 over a
                                      symbol, unsigned, below 2^46
Coefficient energy E_c      48 bit    exact sum of c_re^2 + c_im^2 over a
                                      symbol, unsigned, below 2^47
Residual E_res              48 bit    E_h - 4 E_c, clamped at zero
==========================  ========  ======================================

Covariance entries are kept as the upper triangle in row order: entry
e = 0 to 527 holds R(i, j) for i <= j, row i from 0 to 31, column j from i
to 31. Lane l of the covariance accumulator owns entries 88l to 88l+87.

Partial sums
~~~~~~~~~~~~

S(i, j) = sum of g_i conj(g_j) over the groups of one symbol, kept exactly.
With 17-bit operands a product part is below 2^33 and 192 groups stay below
2^41, so 42-bit I and Q fields never wrap. The first group of a symbol writes
its products, and later groups add to them.

Fold
~~~~

The fold handles one component a cycle, so a lane takes two cycles per
entry and a fold 503 to 551 cycles including a 176-cycle scan of the partial
sums for max_s. cov_ready stays low from the cycle after sym_end until the
cycle after the fold is done, so the merge holds the next symbol's start.
The gap after a frame is 5,224 link cycles, ten times longer.

cov_ready is a register. The scheduler gives the covariance fold_start_next
one cycle before fold_start, and cov_ready is formed from it and from the
terms that set the control's state in the next cycle. It is therefore low
in every cycle in which the combinational form of release 1.0 is low, the
cycle of fold_start included, and can rise one cycle later than that form.
sched_ready is registered the same way from the terms that raise its holds,
and only the scheduler's reset is applied to it directly, so the merge
decides a start on flip-flops alone. The covariance and scheduler
testbenches compare each ready with its combinational form in every cycle.

Statistics
~~~~~~~~~~

The scheduler keeps each user's counters, the period and number of its last
symbol and its last E_h and E_res in one 512 x 33 block RAM, eight words per
user. Counters are read, changed and written back one operation at a time,
four cycles each, or five for a symbol start. The projection's energy_valid
pulse puts the user and both figures in a one-entry slot, and the engine
writes E_h bits 47:16 to field 0, E_res bits 47:16 to field 1 and both low
halves to field 7 in three consecutive cycles, ahead of any other waiting
operation. The slot is free again at most 9 cycles after the pulse. Pulses
come at most one per symbol and at least 15,990 clk_dp cycles apart, so a
pulse never finds the slot full, which the scheduler testbench checks on
every pulse. The slot keeps its flag through a clk_dp reset and clears only
when the third word is written, so a symbol whose trailer was written before
a reset reaches the statistics in full after it.

After a symbol passes its CRC, every entry is folded as R = lambda R + S.
Per user the store keeps the mantissas m, the exponent E, the largest
component magnitude max_r of the mantissas after the last fold, and a valid
bit. A user whose valid bit is clear is treated as m = 0, E = 0, max_r = 0.

1. max_s is the largest component magnitude of S over the 528 entries.
2. bound = floor(lambda max_r 2^E / 2^17) + max_s, computed exactly.
3. E' = max(0, bitlength(bound) - 17), limited to 63.
4. m' = sat(round(lambda m, E' - E + 17) + round(S, E')) per component,
   where round(x, n) is the rounding shift above.
5. max_r' is taken over the new mantissas.

The exponent follows the largest entry in both directions, because bound
uses the decayed covariance. Overflow in step 4 is limited to the rounding
of two terms at the top of the range, so saturation is exact there.

Update engine
~~~~~~~~~~~~~

Each update runs ITERATIONS passes from the previous basis Q (the initial
basis for a user just initialized).

1. V = R Q with R the Hermitian matrix rebuilt from the upper triangle
   (R(j, i) = conj(R(i, j))). The sums are exact, at most 42 bits.
2. Block normalization: L is the largest bit length of any component of V.
   W = round(V, L - 14), so the largest component lies in [2^13, 2^14]. A zero
   V gives W = 0.
3. Modified Gram-Schmidt, column k = 0 to 3:

   a. For each earlier column j < k: c = q_j^H w_k, rounded right by 16 and
      saturated to 18 bits, then w_k = sat(w_k - round(q_j c, 16)).
   b. n is the squared norm of w_k, exact.
   c. If n < 64 the column is degenerate. It is replaced by 2^13 e_a, where a
      is the first antenna of (k, k+4, ..., k+28) whose earlier columns
      give a sum of squared magnitudes of q_j(a) over j < k of at most 2^31. Step a is repeated on it
      and n recomputed.
   d. Reciprocal square root: p = floor((bitlength(n) - 1) / 2),
      f = n >> (2p - 14) (or n << (14 - 2p)), f in [2^14, 2^16).
      y0 = TABLE[f >> 9], with TABLE[i] = round(2^16 / sqrt((i + 0.5) / 32))
      for i = 32 to 127. One Newton step: t = round(y0^2, 16),
      u = round(f t, 14), v = (3 2^16 - u + 1) >> 1, y = round(y0 v, 16).
   e. q_k = round(w_k y, p).
   f. Second pass: steps a, b, d and e are applied once more to q_k itself.
      The degenerate test is not repeated. The previous basis is always an
      engine result or the initial basis, so q_k keeps most of its unit
      length through this pass. For a previous basis that is not
      orthonormal the result is not specified.

The degenerate rule keeps a user whose covariance is zero or of rank below
four from committing a zero column. Iteration from a zero column would
otherwise stay at zero for good. The second pass is needed for the same
covariances. Their residual columns can be only a few hundred LSB long, and
the rounding of step a leaves components along the earlier columns of about
half an LSB, which normalization scales up to a loss of orthogonality of up
to 0.63 with one pass (runs/model-orthonormality). With the second pass the
largest departure from orthonormality is below 0.0005 on every rank.

Projection
~~~~~~~~~~

A lane spends 256 cycles on the multiply-accumulates of a tone and two idle
cycles between the c and p passes, so a tone takes 258 of the 268.8 cycles
available. The basis halves fill the lane's EBR read port (256 reads a
tone), so the two-tone input ping-pong is kept in LUT RAM. After the
broadcast at a symbol start, the lanes catch up at 10.8 cycles a tone, and
up to 15 tones arriving at one sample pair a cycle are absorbed. proj_ready
is low while a broadcast is pending or running and until the previous
symbol's END or ABORT has been written.

For every tone, c_k = round(q_k^H h, 17) saturated to 18 bits, and
p = sat(round(sum over k of q_k c_k, 15)). A user in warm-up sends h
unchanged, flagged in H0.

Residual energy
~~~~~~~~~~~~~~~

Every outgoing symbol frame carries two figures of its symbol in the
trailer: the energy E_h of the LS estimate that was projected and the
residual E_res outside the user's subspace. Both are whole-user figures, and
both links carry the same words. With the sums over the symbol's tones and
all 32 antennas, and over the four coefficients of each tone::

    E_h   = sum of h_re^2 + h_im^2
    E_c   = sum of c_re^2 + c_im^2
    E_res = max(0, E_h - 4 E_c)

The factor 4 comes from the scale of c. A basis component is q = 2^16 u,
where u is the orthonormal vector, so q^H h = 2^16 u^H h and
c = round(2^16 u^H h / 2^17) = u^H h / 2 to within half an LSB. c therefore
counts units of 2 LSB of h, and the energy of h inside the subspace,
||U^H h||^2 in LSB^2 of h, is 4 ||c||^2. A user in warm-up is not projected
and the lanes form no c, so E_c = 0 and its E_res equals E_h.

The difference method is exact only for an orthonormal basis. For a basis
with Gram matrix G = U^H U and a = U^H h,
||h - U U^H h||^2 = ||h||^2 - ||a||^2 - a^H (I - G) a, so the two differ by
a^H (G - I) a. At the largest departure from orthonormality of 0.0005 per
entry (second Gram-Schmidt pass above), ||G - I|| is at most 4 x 0.0005 over
the four vectors and the error at most 0.2% of E_h, about -27 dB. A
residual below that floor reads as the floor or as zero, which is why the
difference is clamped at zero. A rank-4 user at 30 dB per-tone SNR has a
true residual of about -30 dB of E_h and is below the floor. The model
experiment reports the figures at 0, 10, 20 and 30 dB
(runs/model-experiment).

Range. h is saturated to +-32,767, so E_h is at most
768 x 32 x 2 x 32,767^2 = 5.28e13, below 2^46, and a symbol at -41 dBFS
already needs 32 bits. c is saturated to +-131,071, so E_c is below
768 x 4 x 2 x 2^34 < 2^47. E_h - 4 E_c is formed over 50 bits with sign
and never wraps. The trailer carries both figures as 48-bit integers.

Structure. The energy of h is taken from the projection input, and two
multipliers square one sample a cycle. Antenna a of an arriving pair goes
straight in, and antenna b waits in a FIFO of one EBR (512 x 32) that is
read in cycles with no arriving pair. One multiplier, shared by the eight
lanes, squares each lane's four c values, which the lane holds from the end
of its c pass until they are taken. The lane schedule of 258 cycles a tone
is unchanged. The accumulators are cleared at the symbol start and
discarded at an abort or a clk_dp reset.

Rates. Inside a frame a tone of 16 pairs arrives every 33.6 cycles, so the
b FIFO gains 16 entries and loses at least 17.6 a tone, a net drain of 1.6
a tone (0.048 a cycle). Pairs arrive faster only at a symbol start, when the
merge releases a start that was held with both halves waiting. Both receive
FIFOs gain 0.476 entries a cycle during the hold, and entries keep arriving
while the backlog drains at one pair a cycle, so the run is about 1.9 times
the backlog. The merge drops a start held for 256 cycles, which limits the
backlog to 122 pairs a link and the run to 233 pairs, inside the 240 pairs
the lanes absorb. The b FIFO then holds at most 234 entries (the burst and
one entry written before it) and is empty again about 4,900 cycles
(146 tones) later. Inside a symbol nothing
holds the stream, so no later burst occurs. The lanes' c values need
8 lanes x 8 squares per 268.8 cycles, 24% of the shared multiplier. A lane
writes one coefficient every 32 cycles into its newest-coefficient
register, and the shared multiplier visits the lanes in turn, two cycles
each, so every coefficient is taken within 16 cycles, before the next one
replaces it.

One set of accumulators serves every symbol. proj_ready stays low from a
symbol start until that symbol's figures are latched or it is aborted,
which is at most about 425 cycles after sym_end (400 measured in tb/proj).
The fold keeps cov_ready low for at least 503 cycles after sym_end, so this
hold does not delay a start in the full design.

Trailer timing. Counting clk_dp cycles from the cycle T at which the last
pair reaches the projection, and with F the b FIFO level then:

- The figures are latched at T + F + 11 (drain, 7 pipeline stages, settle)
  and the first trailer entry is written at T + F + 16.
- The last coefficient of the last tone is taken within 16 cycles of its
  write and latched 27 cycles later. The tone's p pass takes 130 more
  cycles before its first output, so the c side never delays the trailer.
- The last sample entry is written at about T + 290 for a projected symbol
  and T + 64 in warm-up.

A projected symbol therefore writes its trailer 2 cycles after its last
sample whenever F is below 274, which always holds. In warm-up the gap is
F - 48 cycles, at most 186 cycles (1.49 us) with F at its bound of 234. One
transmit entry takes 2.083 clk_dp cycles on the link, so the 128-entry lead
is 266.7 cycles (2.13 us), and the trailer is in the FIFO at least 80
cycles before the transmitter reaches it even in that bound. With 768 tones
F is zero at the end of every symbol, because a start burst has drained
146 tones in, and the margin is about 264 cycles. With 64 tones (the CI
build) F can still be about 155 at the last pair. The cycle figures above
are from tb/proj at commit c357ae2. The top-level runs report the smallest
lead at the trailer slot, 2,220 ns in the 768-tone run (runs/top-sim).

Unit interfaces
---------------

All stream interfaces inside clk_dp are valid-qualified with no
back-pressure unless a ready is listed. A unit that cannot keep up with its
input is a design error, checked by assertions in the testbench.

Receive FIFO to merge
~~~~~~~~~~~~~~~~~~~~~

One cdc_fifo per link, 36-bit entries {kind[1:0], 2'b00, data[31:0]}:

====  =======  ==============================================================
Kind  Name     Data
====  =======  ==============================================================
0     sample   {I, Q} of one antenna and tone, in link order
1     start    written twice: {H0, H1}, then {H2, H3}
2     end      zero. The frame passed its CRC and ended with EOF
3     abort    zero. The frame is dropped
====  =======  ==============================================================

Merge to sequence removal
~~~~~~~~~~~~~~~~~~~~~~~~~

The merge pairs the halves of one symbol and presents both lanes in the
same cycle: antenna a of link A and antenna 16+a of link B, tone by tone.

======================  =====  ============================================
Signal                  Width  Meaning
======================  =====  ============================================
merge_start             1      pulse, a symbol begins (both halves started)
merge_user              6      user port, valid with merge_start
merge_symbol            16     symbol number, valid with merge_start
merge_valid             1      a sample pair is presented
merge_tone              10     tone, 0 to TONES-1
merge_antenna           4      a, 0 to 15
merge_a_re, merge_a_im  16     sample of antenna a
merge_b_re, merge_b_im  16     sample of antenna 16+a
merge_end               1      pulse, both halves ended with a good CRC
merge_abort             1      pulse, the symbol is dropped
======================  =====  ============================================

After merge_start, exactly one of merge_end or merge_abort follows, after
the last sample. A symbol is counted as accepted only at merge_end.

Sequence removal to projection and covariance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence removal keeps the merge timing and adds the LS estimate and the
averaged estimate.

======================  =====  ================================================
Signal                  Width  Meaning
======================  =====  ================================================
ls_valid                1      h of antennas a and 16+a for ls_tone
ls_tone, ls_antenna     10, 4  as on the merge
ls_a_re .. ls_b_im      16     LS estimates
avg_valid               1      g of antennas a and 16+a for avg_group
avg_group, avg_antenna  8, 4   group 0 to TONES/4-1, antenna a
avg_a_re .. avg_b_im    17     averaged estimates
avg_last                1      with avg_valid, the last entry of the last group
                               of the symbol
sym_start               1      pulse, symbol begins, with sym_user (6 bits)
                               and sym_symbol (16 bits)
sym_end, sym_abort      1      pulses, delayed to line up with the data
======================  =====  ================================================

The averaged estimate of group t is complete after tone 4t+3 of antenna 15.

Update buffers
~~~~~~~~~~~~~~

The copy into the update engine and the result back use dual-clock EBR
buffers. Ownership passes with cdc_handshake toggles, so no word is read
while it is written.

Input buffer (1,024 x 36, written in clk_dp, read in clk_upd):

===========  ================================================================
Address      Content
===========  ================================================================
0 to 527     covariance mantissas in entry order, {I[17:0], Q[17:0]}
528 to 655   previous basis, word 32k + a, {I[17:0], Q[17:0]}
656          {user[5:0], symbol[15:0], exponent[5:0], 8'b0}
===========  ================================================================

Output buffer (512 x 36, written in clk_upd, read in clk_dp): basis words
0 to 127 as 32k + a, and word 128 as at address 656 above, with bits 7:0
counting the degenerate columns replaced (saturating at 255).

Projection to transmit and statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The projection writes each outgoing symbol into both sample FIFOs with the
entry format of the receive FIFOs: two start entries ({H0, H1} and
{H2, H3}), the sample entries in link order, then the four trailer entries
{R0, R1}, {R2, R3}, {R4, R5} and {R6, R7} as sample entries, then the end
entry. Both links get the same trailer entries. The trailer is written only
for a symbol that ended with sym_end. A symbol that ends with sym_abort gets
no trailer entries, and the abort entry takes the place of the next sample,
trailer or end entry. The transmitter knows the trailer by its position
after the last block.

The residual figures also go to the scheduler, which keeps each user's last
pair in its statistics memory for the host (interface, stream registers):

======================  =====  ============================================
Signal                  Width  Meaning
======================  =====  ============================================
energy_valid            1      pulse, a trailer's figures are final
energy_user             6      user port of the symbol
energy_total            48     E_h
energy_residual         48     E_res
======================  =====  ============================================

energy_valid comes once for every symbol that ended with sym_end, at most
once per symbol start, and never for an aborted symbol.

