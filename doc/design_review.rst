Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second set of cases was
raised later against the same plan. Each row below is a failing case that
was shown, the fix taken, and the test or run that covers it. "Not yet
covered" stays until a named test exists and passes.

Plan review
-----------

==  ====================================  ========  ==========================================  ==================================
#   Failing case                          Severity  Fix or reason for none                      Covered by
==  ====================================  ========  ==========================================  ==================================
1   Units sized for the average tone      high      Every clk_dp unit sized for the in-frame    tb/top full (runs/top-sim),
    rate (40.7 cycles) overrun inside a             rate. Six covariance lanes at 65%, eight    tb/unit_proj 768-tone symbols at
    frame, where a tone comes every 33.6            projection lanes streaming at 95%.          the in-frame rate
    cycles.
2   Frames back to back let basis frames  high      Frame starts at least 30,000 link cycles    tb/top full and faults (latency of
    pile up and push latency past 20 us,            apart, early frames dropped and counted.    every symbol, early frame),
    and the fold collides with the next             Basis frames only after a symbol frame or   tb/link spacing
    symbol.                                         in idle while no symbol frame waits, the
                                                    fold in the gap.
3   Training only in idle words, so a     high      A training group opens every block, relock  tb/link lock cases, tb/top lock
    relock after a header waits 204 us.             within three blocks (13 us).                (runs/top-sim)
4   Resetting one side of a crossing      high      Every crossing is reset as a unit           tb/cdc, tb/eth, tb/top resets
    loses or replays an access or shows             (cdc_unit_reset). Accesses to a domain in
    stale FIFO words as new.                        reset end with status 3 after a timeout.
5   A reset mid-fold or mid-commit        medium    Exponents in memory without reset, a per-   tb/front (clk_dp reset in a fold),
    leaves a user half scaled or not                user valid bit around fold and commit,      tb/unit_cov, tb/unit_proj, tb/top
    orthonormal.                                    invalid users reinitialized at their next   resets
                                                    symbol.
6   A relock after a header leaves the    medium    Start, end and abort tokens in the FIFO,    tb/front relock, tb/top lock
    merge waiting for a header that                 an unpaired half dropped after 4 us.
    never comes.
7   The block exponent can only rise, so  medium    The exponent is chosen from lambda max|R|   model/tests, tb/unit_cov 30 dB
    weak users lose mantissa bits after             + max|S| and can fall.                      step, tb/top power
    a power drop.
8   Three-multiplier products of 18-bit   low       Averaged estimates rounded to 17 bits. The  model/tests, tb/unit_cov full
    operands form 19-bit sums.                      update engine uses four-multiplier          scale
                                                    products.
9   The residual-energy output needs 72   low       Squarers outside the lanes and the lanes'   not built yet
    more multiplies per tone.                       spare cycles, when that output is built.
10  EBR total above the requirements'     low       Recorded. The counts are estimates, not     runs/pnr-full
    154.                                            targets. Utilization is reported from
                                                    every run.
==  ====================================  ========  ==========================================  ==================================

Second review
-------------

=  ====================================  ========  ==========================================  ==================================
#  Failing case                          Severity  Fix or reason for none                      Covered by
=  ====================================  ========  ==========================================  ==================================
1  36-bit partial sums wrap for an       high      42-bit I and Q partial sums, 3 EBR per      model/tests, tb/unit_cov 192 full-
   antenna above about 13,400 rms.                 lane.                                       scale groups
2  A zero or rank-deficient covariance   high      A column whose residual norm is below 64    model/tests, tb/upd, tb/unit_upd
   commits a zero column that never                is replaced by a unit vector away from the  zero and rank-one cases
   recovers.                                       earlier columns. A second Gram-Schmidt
                                                   pass keeps rank-deficient bases
                                                   orthonormal (found by the model tests).
3  The training value 0x8000 gives       high      Training words 0xFFFF, 0x9999, 0x4444,      tb/link align cases, tb/io
   three of four pairs nothing to align            0xCCCC give every pair the same 16-bit      loopback
   on.                                             sequence, whose 16 cyclic shifts differ
                                                   from it in 8 bits or more. Lock needs
                                                   three groups at the expected spacing.
4  A forwarded clock lost mid-frame      medium    A stall of 4 us in mid-symbol, or a         tb/front clockloss, tb/top
   leaves the merge waiting with no                receive crossing in reset, aborts the       clockloss
   abort.                                          symbol on both halves, and both links are
                                                   discarded to their next start.
5  An asynchronous reset corrupts a      medium    Every reset releases synchronously in its   tb/cdc (cdc_reset_sync), tb/top
   retained memory's write address.                own domain and memory write enables are     resets and clockloss
                                                   gated by it. Only the three supervised
                                                   domains assert without a clock (third
                                                   table, row 6), and their only memories
                                                   are crossing FIFOs cleared as a unit.
6  No training in idle, so lock cannot   medium    Idle is filled with training groups,        tb/link lock_idle, tb/top lock
   be regained between frames at low               relock within 12 words.
   rates.
=  ====================================  ========  ==========================================  ==================================

Later findings
--------------

A reading of the design against the requirements found the gaps below
after the second review. Each fix was settled in the specification, and in
the model where outputs change, before the RTL.

=  ====================================  ========  ==========================================  ==================================
#  Failing case                          Severity  Fix or reason for none                      Covered by
=  ====================================  ========  ==========================================  ==================================
1  The receive tap register drove        medium    A DELAYF on every pair, stepped one tap     tb/io (tb_io_delay), tb/link,
   nothing, because DELAYG is fixed in             at a time from registers 0x00001 to         tb/top delay, runs/io-check
   the bitstream, so the board could               0x00004, 21 taps after every clk_rx
   not trim the sampling point.                    reset.
2  The projection ignored a full or      medium    A refused word cuts the symbol on both      tb/txfifo, tb/top txfull and
   held transmit sample FIFO and lost              links with an abort close, counted at       resets
   words without a trace.                          0x10001C. The next symbol starts normally.
3  Skipped updates were counted but not  medium    Update, skip, abandon and fold lost are     model/tests, tb/upd (sched_tb),
   modelled, and a clk_upd reset during            specified and modelled. A hold seen during  tb/top skips
   the copy let the engine commit a                the copy abandons the update.
   partly written buffer.
4  The UDP checksum of requests was not  low       A request with a nonzero wrong checksum is  tb/eth, tb/top checksum
   checked.                                        dropped unanswered and counted at
                                                   0x000014.
5  No top-level access reached the       medium    Timed soft reset pulse 0x000007. reg_xing   tb/eth, tb/top firstaccess
   first cycle after a reset, and a                also waits while clock_reset requests the
   request sent to a receive domain                destination's reset.
   without its clock was cut with
   status 3 when the clock returned.
6  A returning clock ran its domain two  medium    The supervised domains assert reset         tb/cdc, tb/top clockloss and
   cycles before reset asserted, and               without a clock, and rst_tx clears the      basisloss (returning-clock watch)
   the transmit serializers sent their             data serializers.
   held bits after the clock came back.
7  Basis frames at a clk_dp or clk_tx    medium    Behaviour stated in interface.rst. A basis  tb/txfifo, tb/top basisloss
   reset were unspecified, and a hold              frame that loses a word or its start to a
   between the two starts of a basis               reset is dropped whole.
   frame let a wrong header out with a
   good CRC.
8  The PLL B loop filter is ecppll's     low       The settings and what is and is not known   not covered by a test; needs a
   constant for every setting.                     about them are recorded in clocks.rst.      board measurement
=  ====================================  ========  ==========================================  ==================================

Residual-energy change
----------------------

The residual-energy output was reviewed against the requirements and the
specification before its RTL, for ordinary operation, limits and budgets
together. The rates, the b FIFO bound and drain, the transmit lead, the
46-bit range and the growth of the projection were recomputed and held.
The four faults below were shown and fixed in the plan. Two more came up
while the change was built and tested.

=  ====================================  ========  ==========================================  ==================================
#  Failing case                          Severity  Fix or reason for none                      Covered by
=  ====================================  ========  ==========================================  ==================================
1  Four trailer words cannot carry E_h   high      Eight words with exact 48-bit figures       model/tests (full scale, low
   and E_res as integers. Each needs 46            (R0 to R7), nothing wraps or saturates.     level, trailer layout),
   bits at full scale, and E_h passes              The outgoing frame is 24,784 words.         tb/unit_proj, tb/top residual
   32 bits at -41 dBFS.                                                                        and fullrange
2  c counts 2 LSB of h, so               medium    E_res = max(0, E_h - 4 E_c), derived in     model/tests (inside, orthogonal,
   E_h - sum of abs(c)^2 gives 75% of              the specification. Model and testbenches    factor four), tb/unit_proj
   E_h for h = 1,000 on DFT column 0,              compute it from the formula, not from       (DFT column 0 case and a
   against 0.03% with the factor 4.                the RTL.                                    factor-1 check)
3  A CRC failure reaches the projection  low       The trailer is written only after a good    model/tests (abort positions),
   about 10 cycles after the last pair,            end. An abort in or after the last block    tb/link trailer, tb/top crclast
   and ABT would have taken the trailer            pads the trailer slot with zeros, so ABT
   slot, where the receiver does not               keeps the CRC position.
   look for it.
4  At the orthonormality bound of        low       No hardware change. The floor is stated     model experiment --residual
   0.0005, E_h - 4 E_c departs from the            in the specification and the interface,     (runs/model-experiment)
   true residual by up to 0.2% of E_h,             and the difference is clamped at zero.
   above the residual of a rank-4 user
   at 30 dB SNR.
5  A catch-up burst starting two         medium    proj_ready now stays low until the          tb/unit_proj (catch-up after a
   cycles after the end of a short                 figures of a symbol are latched, so a       catch-up symbol), tb/proj
   symbol, with its last tones still               start never meets tones still in the        (start-hold assertion)
   in the lanes, corrupted a tone and              lanes. In the full design the fold
   the next symbol (release 1.0).                  holds starts for longer.
6  The merge's start decision took       medium    cov_ready and sched_ready are registers     tb/cov (against the release
   cov_ready combinationally from the              formed from next-state terms and an early   form every cycle), tb/front
   scheduler's fold_start, which missed            fold start, low in every cycle in which     (start offered in the fold-start
   clk_dp on one seed of release 1.0.              the old forms were low.                     cycle), runs/pnr-full
=  ====================================  ========  ==========================================  ==================================

Receive eye scan
----------------

The eye scan and the held delays were reviewed against the requirements,
the plan and the as-built link format, lock rules and receive budget
before their RTL. The tap range, the sweep and scan times, the relock after
a clock loss with held targets, the range limits of the centring rules and
the other link's FIFO use during a scan were recomputed and held. The four
faults below were shown and fixed in the plan. Two more came up when the
unit bench first ran against the specification.

=  ====================================  ========  ==========================================  ==================================
#  Failing case                          Severity  Fix or reason for none                      Covered by
=  ====================================  ========  ==========================================  ==================================
1  The one-transition rule steps 42      medium    The error is stated as at most 0.24 ns      tb/unit_rx (one-transition cases
   taps, which is 202 ps short of                  (233 ps at 30 ps taps), and the receive     at 20, 25 and 30 ps taps, centre
   half a bit at 20 ps taps and 218 ps             budget carries +-233 ps for the DELAYF      within 0.24 ns of the bench's eye
   too far at 30 ps, so an 8-tap                   setting (timing.rst).                       centre); timing.rst
   (0.2 ns) bound fails a correct
   design.
2  G had no range. At G = 1 random bits  medium    G from 2 to 18, clamped at the register,    tb/unit_rx (frame in the up and
   inside a transition gave passing                so a scan is shorter than a frame. Every    in the down sweep, G at 2 and 18,
   islands and clean scans read as                 edge of both kinds needs an edge of the     repeated clean scans never
   disturbed, at G = 120 a frame                   same kind within 2 taps on the other        disturbed)
   starting in a sweep left edges                  sweep, and an edge without one marks the
   never compared, and a frame in the              scan disturbed.
   up sweep left the down sweep
   without edges.
3  An 8-tap minimum run accepted a       medium    A pair is accepted only if every tap        tb/unit_rx (eyes of 14 and 15
   250 ps eye that the budget's                    within 7 of its point passes, so a          taps, one-transition case with a
   +-150 ps drift closes, and a wide               bounded run needs 15 taps.                  wide edge window)
   edge window put a one-transition
   point 3 taps from failing taps.
4  Two pairs 50 ps apart can take        low       The pair-skew window after a scan is 5 bit  tb/unit_rx (pairs of nearly equal
   opposite sides of one transition                times either way, stated in the             phase at a transition, a pair at
   and end a bit apart, so a pair                  interface.                                  5 bit times of skew after a scan)
   already 6 bits off pair 0 needed
   offset 16 and every frame was
   aborted.
5  With the middle of the failing run    medium    The middle is rounded away from the         tb/unit_rx (worstphase20 and
   taken by floor, the point could lie             centre, so the point lies 41 to 42.5 taps   worstphase30, bench model over
   43 taps from the change, 246 ps off             from the change, at most 233.3 ps off at    every phase and window)
   the eye centre at 30 ps taps, above             30 ps taps.
   0.24 ns.
6  A tap inside a transition passing     low       No hardware change. The rate is derived in  tb/unit_rx (repeat cases at G = 2
   on one sweep by chance makes a                  the specification (about 1 in 200 scans at  and 4, a disturbed G = 2 scan must
   clean scan read disturbed, 3 in 300             G = 2, under 1 in 10^7 from G = 4), and a   keep every target)
   at G = 2, which the plan called                 disturbed scan changes no delay.
   unlikely.
=  ====================================  ========  ==========================================  ==================================

Configuration flash update
--------------------------

The flash update was reviewed before its RTL against the requirements, the
plan, the register bus, the host protocol and the pin plan and check, and
ecppack and ecpmulti were run on an empty LFE5U-85F configuration. A page
fits one host burst, a retried command is applied once, a page needs 66.6 us
of SPI time, 31.25 MHz is within a plain read's limit, 3-byte addresses
reach 128 Mbit, the flash balls are in the pin database, and clk_eth needs
no crossing. Four faults were shown and fixed in the plan.

==  ====================================  ========  ==========================================  ==================================
#   Failing case                          Severity  Fix or reason for none                      Covered by
==  ====================================  ========  ==========================================  ==================================
F1  ecpmulti repacks its inputs           high      The primary region is 4 MB, sized for an    make release (flash image built,
    uncompressed, so the 1.44 MB                    uncompressed image, the golden sits at      each image within its region),
    release image grows to about                    0x400000, and a project script builds the   tools/flash_image.py tests, host
    2.29 MB, a golden at 0x200000                   flash image from ecppack's own files, so    script writes the same bytes
    stops ecpmulti, and a host that                 the host writes exactly the primary the
    writes the compressed file writes               release built.
    another image than the release
    checked.
F2  ecpmulti sets the multi-boot bit      high      Both images are packed by ecppack without   make release and tools/flash_image.py
    and points the primary's next boot              multi-boot, so PROGRAMN and power-up load   tests (multi-boot clear, next boot
    address at the golden, so PROGRAMN              address 0. ecpmulti serves only as the      address 0, jump page equal to
    after a verified update loads the               reference for the jump page.                ecpmulti's, an image packed with
    golden. Given a primary and                                                                 --bootaddr refused)
    --golden alone it aborts.
F3  The pin check refuses every port in   medium    The check admits exactly the three flash    CI pin check, the bank 8 fault
    bank 8, and a planted pin fault                 ports on R2, W2 and V2 at LVCMOS33 and      kept and one added with a flash
    relies on it, so the flash ports                refuses anything else in bank 8.            port on another bank 8 ball
    fail CI on every run.                                                                       (tests/cases/pinplan_faults.txt)
F4  A gate of "capacity at least the      medium    The identification is accepted only with a  tb/unit_flash (MISO stuck at 0 and
    layout's" passes an absent flash                manufacturer byte other than 0x00 and 0xFF  at 1, a part of another capacity,
    (MISO stuck at 1 reads FF FF FF)                and a capacity byte equal to the layout's.  status never clearing, a reset in
    and a 128 Mbit part under a 64 Mbit             The wait after a reset is bounded by the    mid-program and mid-erase)
    layout. With MISO stuck at 1 the                erase timeout, after which the flash reads
    status read after a reset never                 stuck and identification and status reads
    clears write-in-progress, so the                are still served.
    port stays busy and never serves
    0x9F.
==  ====================================  ========  ==========================================  ==================================

Whether the device follows the jump page after a failed primary and loads
address 0 on PROGRAMN is derived from the tools and the device's documented
dual boot, not seen on a device.
