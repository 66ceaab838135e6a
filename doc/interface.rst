Interface
=========

This note fixes what is seen at the pins and registers of wrasse-srs. It is
the contract with the front-end FPGA, the beam-weight FPGA and the host, and
the testbench checks against it. Internal unit interfaces and numeric formats
are in the specification (spec.rst).

Top-level ports
---------------

Differential ports are declared single-ended in the RTL (the true side). The
complement ball is implied by the I/O standard in the LPF. Balls and banks are
in pins.rst. The flash clock has no port, because it leaves on the dedicated
MCLK ball through USRMCLK.

=================  ===  =====  =============================================
Port               Dir  Width  Function
=================  ===  =====  =============================================
ref_clk            in   1      25 MHz board reference, feeds both PLLs
frame_sync         in   1      board frame-sync pulse, at least 1 us wide
rx_a_clk           in   1      link A forwarded clock, 240 MHz, LVDS
rx_a_data          in   4      link A data pairs, 480 Mb/s DDR, LVDS
rx_b_clk           in   1      link B forwarded clock, LVDS
rx_b_data          in   4      link B data pairs, LVDS
tx_a_clk           out  1      outgoing link A forwarded clock, 240 MHz, LVDS
tx_a_data          out  4      outgoing link A data pairs, LVDS
tx_b_clk           out  1      outgoing link B forwarded clock, LVDS
tx_b_data          out  4      outgoing link B data pairs, LVDS
rgmii_rxc          in   1      RGMII receive clock from the PHY, 125 MHz
rgmii_rx_ctl       in   1      RGMII receive control
rgmii_rxd          in   4      RGMII receive data
rgmii_txc          out  1      RGMII transmit clock, 90 degrees after data
rgmii_tx_ctl       out  1      RGMII transmit control
rgmii_txd          out  4      RGMII transmit data
mdc                out  1      MDIO clock, 2.5 MHz
mdio               io   1      MDIO data
phy_reset_n        out  1      PHY reset, asserted low
flash_cs_n         out  1      configuration flash chip select, on CSSPIN
flash_mosi         out  1      configuration flash data in, on MOSI
flash_miso         in   1      configuration flash data out, on MISO
=================  ===  =====  =============================================

Link format
-----------

Each link carries 16-bit words at one word per 120 MHz cycle, on four data
pairs at 480 Mb/s and a 240 MHz forwarded clock. Pair p carries bits
4p+3 to 4p of every word, most significant bit first in time. The clock is
edge aligned with the data at the transmitter and the receiver centres its
sampling point with a DELAYF on each pair, set by the host or by the
receiver's eye scan. The
incoming and outgoing links use the same
format, except that outgoing symbol frames carry a trailer.

Words
~~~~~

=========  ======  ==========================================================
Word       Value   Use
=========  ======  ==========================================================
T0         0xFFFF  first word of a training group
T1         0x9999  second word
T2         0x4444  third word
T3         0xCCCC  fourth word
SOF        0x5A0F  start of frame, in place of a T0
EOF        0xA5F0  end of frame, after the CRC
ABT        0x3C3C  abort, sent four times in place of a training group
=========  ======  ==========================================================

Every pair sees the same nibble sequence 1111 1001 0100 1100 during a
training group. All 16 cyclic shifts of that sequence differ from it in at
least 8 of 16 bits, so each pair finds its own bit offset from the training
group alone. In idle the sequence repeats every 16 bits, which leaves the
offset of each pair ambiguous by a whole group. The receiver therefore takes
pair 0 at an offset of 6 to 9 bits and every other pair within 6 bits of
pair 0, so the pairs may be skewed by up to 6 bit times either way. A
link that is centred by the eye scan must keep its pairs within 5 bit times
either way, because the scan can place two pairs of almost the same phase a
whole bit apart (spec.rst, Receive eye scan).

Between frames the link sends training groups back to back. A frame starts
in place of a T0, so frames and idle both stay on the 4-word grid. Sample
words never take the value -32,768 (0x8000), because the front end saturates
to +-32,767. Only the position of a word tells what it is, and no word value
is reserved against samples.

Symbol frame
~~~~~~~~~~~~

======================  ======  =============================================
Field                   Words   Content
======================  ======  =============================================
SOF                     1       0x5A0F
Header H0 to H3         4       see below
Block 0 to 47           48x516  T0 to T3, then 16 tones x 16 antennas x
                                (I, Q)
Trailer R0 to R7        8       outgoing frames only, residual energy
CRC                     2       C0 = crc[31:16], C1 = crc[15:0]
EOF                     1       0xA5F0
======================  ======  =============================================

An incoming symbol frame is 24,776 words. An outgoing one is 24,784 words,
because it carries the trailer after its last block. Link A carries antennas 0 to 15 and link B
antennas 16 to 31 of the same symbol. Inside a block the samples run tone by
tone, antennas in order, I before Q, as 16-bit two's complement.

Header words:

====  ========  ==============================================================
Word  Bits      Field
====  ========  ==============================================================
H0    15:12     frame type (1 symbol, 2 basis, other values reserved)
H0    11:8      flags. Bit 8 set on an outgoing symbol frame that carries the
                LS estimate (warm-up). Zero on incoming frames.
H0    7:6       zero
H0    5:0       user port, 0 to 63
H1    15:0      symbol number, counted by the sender modulo 65,536
H2    15:0      zero on incoming frames. Outgoing, the accepted-occasion count
                of the user, saturating at 65,535.
H3    15:0      zero
====  ========  ==============================================================

Trailer words of an outgoing symbol frame:

====  ==============================================================
Word  Content
====  ==============================================================
R0    E_h bits 47:32 (bits 47:46 are always zero)
R1    E_h bits 31:16
R2    E_h bits 15:0
R3    zero
R4    E_res bits 47:32
R5    E_res bits 31:16
R6    E_res bits 15:0
R7    zero
====  ==============================================================

E_h and E_res are unsigned integers in units of LSB^2 of the LS estimate,
which has the scale of the input samples because the sounding sequences
have unit modulus. E_h is the energy of the estimate that was projected,
summed over the symbol's tones and all 32 antennas, and E_res is the part
of it outside the user's subspace. Both links carry the same eight words,
and both figures are exact, with no exponent, so nothing wraps or
saturates at full scale (E_h is below 2^46). With h the LS estimate and c
the four projection coefficients of a tone (specification, Residual
energy)::

    E_h = sum of |h|^2 over tones and antennas
    E_res = max(0, E_h - 4 x sum of |c_k|^2 over tones and k)

A frame sent in warm-up (H0 bit 8) is not projected, and its E_res equals
its E_h. E_res is the energy of h - Q Q^H h only up to the orthonormality of
the basis. At the specification's bound of 0.0005 the two can differ by up
to 0.2% of E_h, so a residual below about -27 dB of E_h reads at that floor
or as zero. A rank-4 user at 30 dB per-tone SNR has a true residual of
about -30 dB of E_h and is therefore below the floor.

The CRC is CRC-32 with polynomial 0x04C11DB7, reflected input and output,
initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF (check value 0xCBF43926
on the ASCII string "123456789"). It covers H0 to H3 and every block word,
training words included, and the trailer of an outgoing frame. Each 16-bit word enters as two bytes, bits 15:8
first.

Symbol frame starts on an incoming link are at least 30,000 link cycles
apart, counted in the sender's clock from SOF to SOF. The receiver drops a
symbol frame whose SOF comes sooner than 29,990 of its own cycles after the
previous accepted symbol SOF, and counts it. The margin covers the 200 ppm
between the two clocks. Basis frames are neither checked nor counted as a
previous SOF.

A symbol whose halves both wait at their starts while the unit cannot take
it (covariance, projection or scheduler not ready) is held. After 256 clk_dp
cycles of hold it is dropped like a refused symbol: both halves are
discarded up to their next start, 0x100011 counts it once, and no outgoing
frame is sent for it. The next symbol starts normally. In normal operation
the fold, copy and commit of a symbol end long before the next symbol
arrives, so no start is held that long.

Outgoing symbol frames keep the spacing of the incoming ones up to the
change of latency between two symbols. That change is set mainly by the
skew between the two incoming links, which the merge absorbs, so outgoing
symbol SOFs are at least 29,700 cycles apart when the incoming skew changes
by less than 2 us between two symbols. A receiver of the outgoing links
must allow for that.

Basis frame
~~~~~~~~~~~

Basis frames appear only on the outgoing links, in the idle time between
symbol frames. Up to two follow a symbol frame directly, and one at a time
leaves from idle while no symbol frame waits.

==============  ======  =====================================================
Field           Words   Content
==============  ======  =====================================================
SOF             1       0x5A0F
H0 to H3        4       type 2, user port, H1 the symbol number whose fold
                        produced the basis, H2 the user's update count
                        modulo 65,536 (1 for the first commit after the
                        user was initialized)
Block           132     T0 to T3, then 4 vectors x 16 antennas x (I, Q)
CRC             2       as in the symbol frame
EOF             1       0xA5F0
==============  ======  =====================================================

A basis frame is 140 words. Vector k runs before vector k+1, antennas in
order, I before Q. A basis word is the Q2.16 component rounded to Q1.15 and
saturated to +-32,767.

Abort
~~~~~

The outgoing symbol frame streams ahead of the incoming CRC. When the symbol
is dropped, the transmitter pads the block under way with zero words and
sends ABT four times in place of the next block's training group, then idle.
When the drop is known only after the last block, which is the usual case
for a CRC failure, the four ABT words take the place of C0, C1, EOF and the
following word. An outgoing frame then carries eight zero words in its
trailer slot, because the trailer is written only for a symbol that ended
with a good CRC. A frame closed inside its last block is padded to the end
of the block and through the trailer slot, so ABT always comes at the CRC
position. The receiver checks for a training group at every block
position and for ABT at the CRC position, so ABT is never confused with
samples. An underrun of the transmit FIFO in mid-frame and a clk_dp reset
close the frame the same way, and a clk_tx reset does not (see Transmit
resets). A frame whose abort is known before the transmitter has started it
is not sent. An incoming frame closed the same way is dropped and counted as
an abort.

Cut symbols
~~~~~~~~~~~

The projection writes every symbol frame into the sample FIFOs of both
links in step and never waits for them. A sample FIFO refuses a word when
1,020 or more of its 1,024 entries were in use two cycles earlier, when
eight frame closes waited to cross beside it two cycles earlier, or when its
crossing held for a unit reset in the cycle before. When either FIFO refuses
a word of a symbol, that word and every later word of the symbol are dropped
on both links, and the symbol is counted once at 0x10001C. A unit reset that
clears a FIFO while it holds the start of the symbol being written cuts the
symbol in the same way, in the cycle after the hold begins, even if no word
arrives during the hold.

Each link whose FIFO took the symbol's start and has not been cleared since
gets an abort close in place of the refused word. The refusal level keeps an
entry free for it, so the close is written at once and always ahead of the
next symbol's start. On the pins the frame then ends as under Abort. A frame
under way is padded and closed with ABT, after the same number of samples on
both links, and a frame that had not started is not sent. A FIFO cleared by
the unit reset gets no close, because the reset came from clk_tx, which both
links share, and the frames under way stop as described under Transmit
resets. The next symbol starts normally on both links.

Transmit resets
~~~~~~~~~~~~~~~

A reset of clk_dp or clk_tx clears the transmit crossings of both links as a
unit. Every entry waiting in a sample FIFO or basis queue is lost, and with
it the basis frames queued behind the frame under way (at most two). No
counter records the frames lost this way. The basis store keeps its
contents through both resets, so the basis of a lost frame can still be
read at 0x108000 + 128u. A user whose commit a clk_dp reset cut is the
exception: it is left invalid and its words are not specified until its
next commit.

At a clk_dp reset the transmitters keep running. The frame under way, symbol
or basis, runs out of entries once the hold reaches the read side a few
clk_tx cycles later. It is padded with zero words to the end of its block
and closed with ABT, which a basis frame sends in place of C0, C1, EOF and
the following word. The transmitter counts a symbol frame cut this way at
0x00011 and 0x00012, and a cut basis frame at neither, because 0x00013
counts only basis frames that end with EOF. The first frames after the
reset are the next symbol's and the basis frame of the next commit. The
counters 0x100017 and 0x100018 clear with the other clk_dp counters.

At a clk_tx reset the transmitters stop at once. While rst_tx is asserted
the pairs carry zero words (or stand still while the clock itself is
stopped), and after the release the link sends idle training groups from a
new group boundary. A frame under way therefore ends without CRC and EOF. A
receiver still drops it, because at the next block positions it finds zero
words or idle groups out of phase, or, when the idle groups happen to fall
in phase with the block grid, it finds training words in place of C0, C1
and EOF. Either way the receiver has left the cut frame 24,784 words after
its SOF. So that no frame starts inside that tail, no basis frame starts
until one outgoing symbol frame (8 + 516 x 48 + 8 = 24,784 cycles, 206.5 us)
after the release. Symbol frames do not wait, because their starts are at least
29,700 cycles apart.

The write sides keep running through a clk_tx reset and hold while the
crossings clear. A symbol being written is cut as under Cut symbols. A basis
frame being written when the hold begins or ends loses all its words, so no
frame is sent without its start. The first frames after the reset are
therefore the next symbol's and the first basis frame queued after the
hold, which waits out the time above. The transmitter counters 0x00010 to
0x00013 of both links clear with the reset, and 0x100017 still counts the
basis frames that were lost in the queue.

Lock
~~~~

A receiver is in lock after it has seen three training groups at the
expected spacing on every pair with one bit slip and word phase per pair. In
idle that spacing is 4 words, inside a frame 516 words. It leaves lock after
two consecutive training groups that fail on any pair, and a frame in
progress is then aborted. A single failed group inside a frame does not drop
the frame, because its CRC covers every word. Relock needs no host action
and takes at most three blocks inside a frame (13 us) or 12 words in idle.
After a clk_rx reset and after an eye scan the hunt starts only when every
pair has reached its target tap, which adds up to 7.1 us.

Register bus
------------

The host reaches every register through the UDP protocol below. Registers
are 32 bits wide with 24-bit word addresses. Bits 23:20 select the clock
domain that owns the register.

======  ============  =====================================================
23:20   Domain        Contents
======  ============  =====================================================
0x0     clk_eth       identity, soft resets, status, MDIO, Ethernet counters
0x1     clk_dp        stream control, per-user registers and statistics,
                      sequence table, basis store
0x2     clk_upd       update engine status and counters
0x3     clk_rx_a      link A receiver status and counters
0x4     clk_rx_b      link B receiver status and counters
0x5     clk_tx        transmitter status and counters
======  ============  =====================================================

An access to an address that no register decodes returns status 2. An access
to a domain in reset waits up to 4,096 clk_eth cycles (32.8 us) for the
crossing to leave reset and then returns status 3. It also waits while the
clock supervision or a soft reset requests the domain's reset, because a
domain whose clock has stopped cannot hold its side of the crossing. An
access that is waiting when the reset ends reaches the domain in the first
cycle its crossing can present it. While an access that
timed out is still outstanding to a domain without its clock, later accesses
to that domain return status 3 at once. Note that such a write can still
land when the clock returns, unless the domain is reset first.

Counters are 32 bits and saturate. Although the tables mark them RO, a write
of any value clears every counter, including the per-user words 2 to 4 and
the cycle figures 0x00015, 0x200012 and 0x200013. A clear wins over an
increment in the same cycle, except in the receiver and transmitter
counters, which then read 1 because the event counts after the clear. A
lock loss restarts receiver 0x00015 at 1 even when a clear comes in the same
cycle. Writes to the other read-only registers are ignored and return
status 0. The counts in bits 31:16 of the status words 0x000102 and
receiver 0x00006 are not counters in this sense, and a write does not clear
them.

Global registers (clk_eth)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain is held in reset while its bit in 0x000002 is set or its pulse
from 0x000007 runs, besides the clock and lock sources of clocks.rst. A
write of 1 to a pulse bit that is already running starts its 1,024 cycles
again. A clk_eth reset clears 0x000002 and ends every pulse. An access to a
domain while its pulse runs waits at the crossing. The crossing launches it
in the first clk_eth cycle after it leaves hold, and the domain's register
port sees it on the third edge of its own clock after that launch (two
synchronizer stages and the valid register).

=========  ====  =============================================================
Address    Mode  Content
=========  ====  =============================================================
0x000000   RO    identity 0x57535253
0x000001   RO    version, 0x00010000
0x000002   RW    soft resets, 1 holds in reset: bit 0 clk_dp, 1 clk_upd,
                 2 clk_rx_a, 3 clk_rx_b, 4 clk_tx. Reset value 0.
0x000003   RO    status: bit 0 PLL A lock, 1 PLL B lock, 2 link A lock,
                 3 link B lock, 4 to 8 domain in reset (order as above)
0x000004   RW    MDIO command: bits 25:21 PHY address, 20:16 register,
                 15:0 write data, bit 26 read, bit 27 write. Writing starts
                 the transaction. A command written while busy is ignored,
                 and a read wins when both bits are set.
0x000005   RO    MDIO result: bit 31 busy, 15:0 read data
0x000006   RW    bit 0 PHY reset, reads 1 while phy_reset_n is low. Set at
                 reset and by writing 1, cleared 16.8 ms later. Writing 0
                 releases phy_reset_n at once.
0x000007   RW    soft reset pulse, bit order as 0x000002. Writing 1 to a bit
                 holds that domain in reset for 1,024 clk_eth cycles
                 (8.19 us), writing 0 has no effect. A bit reads 1 while its
                 pulse runs. Reset value 0.
0x000010   RO    frames with good FCS and length 64 to 1,522
0x000011   RO    frames dropped for FCS, rx_er, length or overflow
0x000012   RO    response datagrams sent, replays included
0x000013   RO    responses with a nonzero status
0x000014   RO    requests dropped for a bad UDP checksum
0x000020   RW    local MAC address bits 47:32 (reset 0x0200)
0x000021   RW    local MAC address bits 31:0 (reset 0x57525353)
0x000022   RW    local IPv4 address (reset 192.168.1.50)
=========  ====  =============================================================

Flash port registers (clk_eth)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash port (spec.rst, Configuration flash update) answers at 0x000100
to 0x000103 and its page buffer at 0x000180 to 0x0001BF. Other addresses
from 0x000100 to 0x0001FF are not decoded.

=====================  ====  ==========================================================
Address                Mode  Content
=====================  ====  ==========================================================
0x000100               RW    address, bits 23:0 a byte address. Reset value 0
0x000101               RW    command. Write: bits 2:0 operation (1 identification,
                             2 status, 3 read, 4 program, 5 sector erase, 6 block
                             erase), bits 15:8 byte count N - 1 for a read or program.
                             Writing starts the command. Read: bits 15:8 and 2:0 of
                             the last command taken, the other bits 0
0x000102               RO    status, below
0x000103               RO    bits 23:0 the last identification (23:16 manufacturer,
                             15:8 memory type, 7:0 capacity), bits 31:24 the last
                             flash status byte read by a command or poll
0x000180 + w           RW    page buffer word w, 0 to 63, bytes 4w to 4w + 3 with
                             byte 4w in bits 31:24
=====================  ====  ==========================================================

Status word:

======  =================================================================
Bits    Content
======  =================================================================
0       busy, a command or the recovery after a reset is under way
1       done, a command has ended since the last one was taken
2       stuck, the flash kept write-in-progress set past a timeout
3       identified, programs and erases are allowed
7:4     cause of the last command: 0 good, 1 bad operation, 2 stuck,
        3 not identified, 4 outside the primary region, 5 crosses a page,
        6 beyond the flash, 7 timeout, 8 identification refused
8       a command or address write was ignored while busy
9       a buffer write was ignored while busy
10      recovering after a clk_eth reset
31:16   commands ended since the last clk_eth reset, modulo 65,536
======  =================================================================

Bits 1 and 4 to 9 clear when a command is taken. A clk_eth reset clears
the address, the command, the status and the identification word, sets bits
0 and 10 at once and leaves the buffer undefined.

Stream registers (clk_dp)
~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  ===================================================
Address              Mode  Content
===================  ====  ===================================================
0x100000             RW    control: bit 0 stream enable (reset 0)
0x100001             RW    forgetting factor lambda, Q0.17 in bits 16:0
0x100002             RW    merge timeout in clk_dp cycles (reset 500, 4 us)
0x100010             RO    symbols accepted
0x100011             RO    symbols dropped, either half failed or the start
                           was held for 256 cycles. A symbol cut by a clk_rx
                           reset or a clock loss counts once, here or at
                           0x100013.
0x100012             RO    halves dropped without a partner
0x100013             RO    symbols aborted by a stall in mid-symbol
0x100014             RO    updates started
0x100015             RO    updates skipped, engine busy or clk_upd in reset
0x100016             RO    bases committed
0x100017             RO    basis frames queued
0x100018             RO    basis frames dropped, queue full
0x100019             RO    soundings of a user less than 500 us after its
                           previous one. The time base of this test restarts
                           at a clk_dp reset while each user's last sounding
                           time is kept, so whether a user's first sounding
                           after the reset counts here is not specified.
0x10001A             RO    frame-sync pulses
0x10001B             RO    symbols whose start found the stream or their user
                           disabled (spec.rst, Resets and mode changes)
0x10001C             RO    symbols cut at a transmit FIFO
0x101000 + 8u + k    RW    per-user block of user u, see below
0x102000 + 4u + j    RO    last residual figures of user u, see below
0x104000 + 1024s+t   RW    sequence table, sequence s (0 to 15), tone t
                           (0 to 767). Bits 31:16 I, 15:0 Q, Q1.15. Tones at
                           and above the build's tone count (64 in the
                           64-tone CI build) are not decoded.
0x108000 + 128u + i  RO    committed basis of user u, word i = 32k + a,
                           bits 31:16 I and 15:0 Q rounded to Q1.15
===================  ====  ===================================================

Per-user block, k:

===  ====  ===================================================================
k    Mode  Content
===  ====  ===================================================================
0    RW    config: bit 0 enable, bits 7:4 sequence, bits 15:8 warm-up count.
           Writing bit 31 as 1 reinitializes the user (bit 31 reads 0).
1    RO    accepted occasions since the user was initialized
2    RO    symbols of the user aborted after their start, other than by a
           clk_dp reset
3    RO    bases committed
4    RO    updates skipped
5    RO    bits 15:0 last symbol number, bits 31:16 the time from the last
           frame-sync pulse or clk_dp reset to its header, in units of
           1.024 us (128 clk_dp cycles), modulo 65,536
6    RO    bit 31 valid, bits 5:0 block exponent
7    RO    bits 16:0 max abs R mantissa after the last fold
===  ====  ===================================================================

After power-up every user reads config 0x00000100 (disabled, sequence 0,
warm-up 1) and zero in words 1 to 7, and it starts as a reinitialized user.

Residual figures of user u, j:

===  ==============================================================
j    Content
===  ==============================================================
0    E_h bits 47:16 of the user's last trailer
1    E_res bits 47:16
2    bits 31:16 E_h bits 15:0, bits 15:0 E_res bits 15:0
3    zero
===  ==============================================================

The three words are written at every symbol of the user whose trailer the
projection writes, which is every symbol that ended with a good CRC, also
when a transmit FIFO then cuts it. They read zero until the user's first
such symbol, keep their values through every domain reset and through a
reinitialization of the user, and change with the user's next trailer.

Receiver registers (clk_rx_a at 0x3, clk_rx_b at 0x4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ====  ============================================================
Offset     Mode  Content
=========  ====  ============================================================
0x00000    RO    status: bit 0 lock, bits 7:4 bit slip of pairs 0 and 1,
                 bits 15:8 word phase of pairs 0 to 3 (2 bits each)
0x00001    RW    input delay of pair 0. Write: bits 6:0 target tap (0 to 127).
                 Read: bits 6:0 tap now applied, bit 8 set while it differs
                 from the target, bits 22:16 target. 21 at configuration
0x00002    RW    input delay of pair 1, as 0x00001
0x00003    RW    input delay of pair 2, as 0x00001
0x00004    RW    input delay of pair 3, as 0x00001
0x00005    RW    eye scan control. Write: bits 12:8 G, the training groups
                 judged at each tap, bit 0 starts a scan. Read: bits 12:8 G,
                 bit 0 scan running. G is 16 at configuration
0x00006    RO    eye scan status: bit 0 running, bit 1 done, bit 2
                 disturbed, bit 3 abandoned, bits 7:4 failed pairs 0 to 3,
                 bits 31:16 scans done
0x00010    RO    frames passed to the merge with END
0x00011    RO    frames aborted: CRC failure, no EOF after the CRC, lock
                 loss, FIFO full, ABT, scan, or the receive crossing held
                 for a clk_dp reset while the frame was under way. A frame
                 that starts during that hold is lost without a count.
0x00012    RO    CRC failures
0x00013    RO    frames dropped for spacing under 30,000 cycles
0x00014    RO    lock losses
0x00015    RO    cycles from the last lock loss to relock
0x00020    RO    eye scan result of pair p at 0x00020 + 8p + w, w below
=========  ====  ============================================================

===  ===============================================================
w    Content
===  ===============================================================
0    pass map, bit i for tap i, taps 31 to 0
1    pass map, taps 63 to 32
2    pass map, taps 95 to 64
3    pass map, taps 127 to 96
4    bits 6:0 first tap of the chosen run, bits 14:8 its last tap,
     bits 22:16 centre, bits 25:24 outcome (0 accepted, 1 no passing
     tap, 2 no transition, 3 margin under 7 taps), bit 28 set when the
     one-transition rule chose the centre
===  ===============================================================

Offsets 0x00020 + 8p + 5 to 7 are not decoded.

Each data pair has its own DELAYF of about 25 ps per tap. After a write the
receiver steps that pair's delay one tap at a time towards the target: one
clk_rx cycle of MOVE, then at least seven cycles before the next, so a pair
moves about one tap every 67 ns. A new write during the steps changes the
target, and the steps continue from the tap already applied. Reads show
each step as it is applied.

The link may lose lock while the sampling point moves. It then relocks on
the training words without the host, as after any lock loss, and the
counters 0x00014 and 0x00015 record it.

The target survives a clk_rx reset. A clk_rx reset (clock loss or soft
reset) asserts LOADN on every pair, so the DELAYF returns to 21 taps, the
build-time value, and the applied tap reads 21. When the reset ends the
receiver steps each pair to its target and then hunts for lock.

Eye scan. A write to 0x00005 with bit 0 set starts a scan of the link,
which must carry idle training groups while it runs (spec.rst, Receive eye
scan). A G below 2 is taken as 2 and one above 18 as 18. A write with bit 0
clear sets G only. The receiver leaves lock for the scan and delivers no
frame until it relocks after it. The scan runs for at most 200.5 us at
G = 16 and 217.5 us at G = 18. At its end the status shows done. If it
was not disturbed, every accepted pair has stepped to its centre, which is
now its target, and every failed pair, named in bits 7:4, has returned to
its target from before the scan. A disturbed scan moves no pair to a
centre. A scan counts in bits 31:16 when it reaches its end, disturbed or
not.

Status bits 7:1 are cleared when a scan starts. The results change while
it runs, so they are meant to be read once bit 0 is clear, and they stay
readable until the next scan starts. A clk_rx reset keeps the status, the
results and G, clears bit 0, and sets bit 3 if a scan was running. The
results of an abandoned scan are not defined.

Update engine registers (clk_upd)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ====  ============================================================
Address    Mode  Content
=========  ====  ============================================================
0x200000   RO    status: bit 0 busy
0x200010   RO    updates done
0x200011   RO    degenerate columns replaced
0x200012   RO    clk_upd cycles of the last update, input to result
0x200013   RO    largest cycle count seen
=========  ====  ============================================================

Transmitter registers (clk_tx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Link A's counters are at 0x500010 to 0x500013 and link B's at 0x500110 to
0x500113.

=========  ====  ============================================================
Offset     Mode  Content
=========  ====  ============================================================
0x00010    RO    symbol frames sent
0x00011    RO    symbol frames closed with ABT on the pins, not a frame
                 dropped or cut before it started
0x00012    RO    underruns in mid-frame
0x00013    RO    basis frames sent
=========  ====  ============================================================

Host protocol
-------------

The host sends UDP datagrams to port 0x5753 of the unit's IPv4 address. The
port answers ARP requests for its address and ICMP is not served. A packet
whose IPv4 header carries options is dropped without a response. Every
request gets exactly one response datagram, sent to the source address and
port of the request. All fields are big-endian.

Request:

=======  =====  ===========================================================
Offset   Bytes  Field
=======  =====  ===========================================================
0        2      magic 0x5753
2        2      sequence number, chosen by the host
4        1      opcode: 1 read, 2 write, 3 read-modify-write (reserved)
5        1      count N, 1 to 128 words
6        2      zero
8        4      start address, bits 23:0, incremented per word
12       4N     write data (writes only)
=======  =====  ===========================================================

Response:

=======  =====  ===========================================================
Offset   Bytes  Field
=======  =====  ===========================================================
0        2      magic 0x5753
2        2      sequence number of the request
4        1      opcode | 0x80
5        1      count N actually done
6        1      status: 0 good, 1 bad request, 2 no register, 3 timeout
7        1      zero
8        4      start address
12       4N     read data (reads only)
=======  =====  ===========================================================

A burst stops at the first word that fails, and the response gives the
count done before it and that word's status. A request is bad (status 1,
count 0) when its magic is wrong, its opcode is not 1 or 2, its count is 0 or
above 128, or its length is not 12 bytes for a read or 12 + 4N for a write.
Bytes 6 and 7 and address bits 31:24 are ignored. A response leaves from the
MAC and IPv4 address the request was sent to, and responses carry a zero UDP
checksum.

A request whose UDP checksum field is nonzero is checked. The ones'-complement
sum over the pseudo-header (source and destination IPv4 address, a zero byte,
protocol 17 and the UDP length), the UDP header with its checksum field and
the UDP data, padded with a zero byte to an even length, must be 0xFFFF.
Ethernet padding after the IPv4 total length is not part of the sum. A
request that fails is dropped without a response and counted at 0x000014. It
is not stored, so it never makes a later request a replay. A checksum field of
zero means that the host sent none, and the request is served.

The port serves one request at a time in arrival order. A request whose sequence number equals the last one
served is not executed again, and the stored response is sent to the source
of the retry instead, so a retried write is applied once. A datagram with a
wrong magic or under 12 bytes is not stored, so it never makes a later
request a replay. A request that arrives while one is being
served waits in the receive FIFO, and a datagram that finds the FIFO full is
dropped and counted.

Concurrent access
-----------------

Where two requests can meet on one address or resource, the outcome is as
follows.

- A host write to a sequence-table word that the stream reads in the same
  cycle returns the old or the new word to the stream, and the order is
  free. A symbol in flight can therefore use old words for some tones and
  new ones for others. The host should change a sequence only while no
  enabled user that selects it is sounding.
- Per-user configuration (enable, sequence, warm-up count) is read once at
  the user's symbol start. A write during a symbol applies from the user's
  next symbol.
- A reinitialization during a symbol, fold or commit of the same user takes
  effect at that user's next symbol, as in the specification.
- A basis commit and a broadcast are serialized. A basis whose commit ended
  before the broadcast began is used by that symbol, and one committed later
  is used from the user's next symbol. The host read of a committed basis
  sees the words either before or after a commit of that user, and the
  order is free for a read that overlaps a commit word by word.
- A statistics read and an update of the same counter in the same cycle
  return the value before the update.
- The three residual words of a user are written in consecutive clk_dp
  cycles, in the order 0, 1, 2, a few cycles after the projection's
  figures are final. A single read returns the old or the new word. A read
  of words 0 to 2 can straddle an update and mix two symbols, and per-user
  word 5 does not show it, because it changes at the symbol's start. A host
  that needs one symbol's figures reads the three words twice and takes
  them when both readings agree.
- An update of the residual words, the statistics of a symbol start, a
  counter update and a host read of the statistics are served one at a
  time, and none is lost. A clear by a write wins over an
  increment in the same cycle.
- The host port serves one request at a time in arrival order. A second
  request waits in the receive FIFO until the first is answered.
- A soft reset bit of 0x000002 and a pulse of 0x000007 for the same domain
  add up: the domain stays in reset while either holds it. A pulse written
  again while it runs restarts its 1,024 cycles.
- A write to a receiver delay register while its pair is still stepping
  changes the target, and the steps continue from the tap already applied.
  A clk_rx reset during the steps returns the DELAYF to 21 taps, and the
  steps restart from there towards the same target when the reset ends.
- A write to a receiver delay register or to 0x00005 while a scan runs is
  ignored and returns status 0, so neither a second scan nor a new target
  can start before the scan ends. The target after the scan is its centre
  for an accepted pair and the target from before the scan otherwise.
- A clk_rx reset or a clock loss during a scan abandons it, and the pairs
  step to their targets from before the scan after the reset. An access in
  the first cycle after that reset is served as at any other time.
- A host write to the flash port's command, address or page buffer while
  a command or the recovery runs is ignored and returns status 0, and the
  status shows it. A read of the buffer while a read command fills it can
  return old and new bytes in one word.
- A projected symbol refused by one transmit FIFO is cut on both links in
  the same word, whichever link refused it (cut symbols above). A basis
  frame is never cut by a symbol's refusal, because it has its own queue.
