Timing
======

nextpnr times every register-to-register path inside the LFE5U-85F against
the clock frequencies of the LPF and the PLL settings. It does not time the
pins, and its ECP5 model gives the global clock network no delay. The
external interfaces are therefore covered by the budgets below, and the
clock crossings, which nextpnr reports but cannot exclude or bound, by
``tools/cdc_check.py``. Figures marked *assumed* are our estimates and not
taken from a data sheet of the parts on the board. Each must be replaced by
a measured or data-sheet figure before the interface counts as signed off.

Sign-off flow
-------------

``syn/flow.sh`` copies ``rtl/`` of one commit into the build folder (or the
working tree, with a manifest of every file that differs from the commit),
synthesizes the copy, and runs nextpnr with the committed LPF. Each run writes the report JSON, an
SDF file and the routed netlist. Three scripts read them.

- ``tools/timing_report.py`` lists utilization, Fmax, worst setup slack and
  worst hold slack per clock, and the worst path of each clock. nextpnr 0.11
  prints hold only when a path fails, so the script computes hold slack from
  the SDF minimum delays and nextpnr's own register hold times.
- ``tools/cdc_check.py`` finds every path from a register in one clock to a
  register in another, classifies it by the crossing module it enters, and
  bounds its routed delay.
- ``tools/placement_png.py`` draws the placement, one colour per unit.

Both timing scripts share the path search in ``tools/sdf_timing.py``. Its
worst path per clock and per clock pair must equal nextpnr's figures to
6 ps, or the scripts fail, so the SDF reading cannot drift from what nextpnr
timed. ``tools/test_signoff.sh`` runs a two-clock design through the flow
and feeds the scripts a good run and eight bad inputs, and the release
summary a good and six bad release folders. Every bad input must fail with
its own message.

Crossing rules
~~~~~~~~~~~~~~

=======================  ===========================================  =========================
Kind                     Path                                         Bound
=======================  ===========================================  =========================
Gray pointer             ``wr_gray`` or ``rd_gray`` of a cdc_fifo to  the shorter of the two
                         the ``meta`` flop of its cdc_sync            periods
level                    any register to the ``meta`` flop of a       destination period
                         cdc_sync
reset request            any register to the first ``stage`` flop     destination period
                         of a cdc_reset_sync
reset assertion          a register straight to the set input of an   destination period
                         asynchronously set flop (the reset of a
                         supervised domain), with no logic between
handshake data           ``request_data`` or ``answer_data`` of a     destination period
                         cdc_handshake to any register
=======================  ===========================================  =========================

A Gray pointer must reach its synchronizer without logic, and any other
register-to-register path between clocks fails the check as unclassified.
The Gray bound uses the source period as well, because two pointer bits
that arrive more than one source cycle apart can be sampled as a code that
never existed. Memories written in one clock and read in another carry no
timed path in nextpnr. The script lists them and accepts them only inside
cdc_fifo and upd_buffer, where the pointer or the handshake orders the read
after the write.

A registered multiplier belongs to the clock on its CLK0 pin as nextpnr
times it. nextpnr 0.11.1 moves the clock of a multiplier that shares a DSP
slice with another clock to a spare clock line but keeps timing its
registers on CLK0, and the crossing check then reports every path into or
out of that multiplier as unclassified (run 7 in runs/pnr-full). Only
clk_dp multipliers therefore use the block's own registers.

Two crossings are outside the rules, as the clock plan states. The ECLKSYNCB
STOP and CLKDIVF RST pins are driven from clk_eth, and nextpnr has no timing
arc into either. The TXC register on clk_eth90 has constant data inputs.

Clock crossings
---------------

The table lists every crossing that ``tools/cdc_check.py`` found in the
routed design, gathered by the crossing module it belongs to, with the
worst routed delay of its paths and the least margin to its bound. The
figures are from seed 3 of the full run at commit 45273e1, recorded in
``runs/pnr-full/README.md``. Every crossing is within its bound. The
smallest margins are on the register-bus request data, which passes through
up to eight LUTs of address decode in the destination clock (0.48 ns into
clk_tx on this seed).

.. crossing table start

========================================  ============  ============  =====================  =====  ========  =========
Module instance                           From          To            Kind                   Paths  Worst ns  Margin ns
========================================  ============  ============  =====================  =====  ========  =========
eth.mdio.sync_mdio                        pin or PLL    clk_eth       level from pin         1      1.540     6.460
eth.rx_fifo                               clk_eth       clk_rgmii_rx  Gray pointer, level    13     1.126     6.874
eth.rx_fifo                               clk_rgmii_rx  clk_eth       Gray pointer, level    13     0.937     7.063
eth.xing_dp.handshake                     clk_dp        clk_eth       handshake data, level  36     1.883     6.117
eth.xing_dp.handshake                     clk_eth       clk_dp        handshake data, level  1429   6.741     1.259
eth.xing_rx_a.handshake                   clk_eth       clk_rx_a      handshake data, level  322    6.958     1.375
eth.xing_rx_a.handshake                   clk_rx_a      clk_eth       handshake data, level  36     1.367     6.633
eth.xing_rx_b.handshake                   clk_eth       clk_rx_b      handshake data, level  322    5.719     2.614
eth.xing_rx_b.handshake                   clk_rx_b      clk_eth       handshake data, level  36     1.810     6.190
eth.xing_tx.handshake                     clk_eth       clk_tx        handshake data, level  399    6.548     1.785
eth.xing_tx.handshake                     clk_tx        clk_eth       handshake data, level  36     1.363     6.637
eth.xing_upd.handshake                    clk_eth       clk_upd       handshake data, level  196    6.300     4.811
eth.xing_upd.handshake                    clk_upd       clk_eth       handshake data, level  36     1.401     6.599
io.clocks.dp_reset                        pin or PLL    clk_dp        reset request          1      5.043     2.957
io.clocks.dp_reset                        clk_eth       clk_dp        reset request          1      1.487     6.513
io.clocks.eth_reset                       pin or PLL    clk_eth       reset request          1      5.109     2.891
io.clocks.lock_sync                       pin or PLL    clk_eth       level from pll         2      6.292     1.708
io.clocks.reset_sync                      clk_dp        clk_eth       level                  1      1.221     6.779
io.clocks.reset_sync                      clk_rx_a      clk_eth       level                  1      2.404     5.596
io.clocks.reset_sync                      clk_rx_b      clk_eth       level                  1      1.843     6.157
io.clocks.reset_sync                      clk_tx        clk_eth       level                  1      1.496     6.504
io.clocks.reset_sync                      clk_upd       clk_eth       level                  1      1.542     6.458
io.clocks.rgmii_rx_reset                  pin or PLL    clk_rgmii_rx  reset request          1      4.525     3.475
io.clocks.rx_a_reset.rst_in_TRELLIS_FF_Q  clk_eth       clk_rx_a      reset assertion        3      2.064     6.269
io.clocks.rx_b_reset.rst_in_TRELLIS_FF_Q  clk_eth       clk_rx_b      reset assertion        3      1.253     7.080
io.clocks.supervise[0].activity_sync      clk_rx_a      clk_eth       level                  1      0.915     7.085
io.clocks.supervise[1].activity_sync      clk_rx_b      clk_eth       level                  1      0.914     7.086
io.clocks.supervise[2].activity_sync      clk_tx        clk_eth       level                  1      1.096     6.904
io.clocks.tx_reset.rst_in_TRELLIS_FF_Q    clk_eth       clk_tx        reset assertion        3      1.394     6.939
io.clocks.upd_reset                       pin or PLL    clk_upd       reset request          1      7.477     3.634
io.clocks.upd_reset                       clk_eth       clk_upd       reset request          1      2.367     8.744
io.frame_sync_to_dp                       pin or PLL    clk_dp        level from pin         1      2.433     5.567
link_a_rx.samples                         clk_dp        clk_rx_a      Gray pointer, level    13     1.127     6.873
link_a_rx.samples                         clk_rx_a      clk_dp        Gray pointer, level    13     1.127     6.873
link_a_tx.bases                           clk_dp        clk_tx        Gray pointer, level    12     1.111     6.942
link_a_tx.bases                           clk_tx        clk_dp        Gray pointer, level    12     1.111     6.889
link_a_tx.closes                          clk_dp        clk_tx        Gray pointer, level    7      1.171     6.829
link_a_tx.closes                          clk_tx        clk_dp        Gray pointer, level    7      1.323     6.677
link_a_tx.samples                         clk_dp        clk_tx        Gray pointer, level    13     1.268     6.732
link_a_tx.samples                         clk_tx        clk_dp        Gray pointer, level    13     1.643     6.357
link_b_rx.samples                         clk_dp        clk_rx_b      Gray pointer, level    13     1.241     6.759
link_b_rx.samples                         clk_rx_b      clk_dp        Gray pointer, level    13     1.199     6.801
link_b_tx.bases                           clk_dp        clk_tx        Gray pointer, level    12     1.196     6.804
link_b_tx.bases                           clk_tx        clk_dp        Gray pointer, level    12     1.424     6.576
link_b_tx.closes                          clk_dp        clk_tx        Gray pointer, level    7      1.251     6.803
link_b_tx.closes                          clk_tx        clk_dp        Gray pointer, level    7      1.408     6.592
link_b_tx.samples                         clk_dp        clk_tx        Gray pointer, level    13     1.199     6.801
link_b_tx.samples                         clk_tx        clk_dp        Gray pointer, level    13     1.131     6.869
sync_locks                                clk_rx_a      clk_eth       level                  1      2.235     5.765
sync_locks                                clk_rx_b      clk_eth       level                  1      2.493     5.507
update_engine.in_handshake                clk_dp        clk_upd       level                  3      0.941     10.170
update_engine.in_handshake                clk_upd       clk_dp        level                  3      0.974     7.026
update_engine.out_handshake               clk_dp        clk_upd       level                  3      0.941     10.170
update_engine.out_handshake               clk_upd       clk_dp        level                  3      0.975     7.025
========================================  ============  ============  =====================  =====  ========  =========

.. crossing table end

Eleven memories carry data between clocks without a timed path: the receive
sample FIFOs of both links, the sample, basis and frame-close FIFOs of both
transmitters, the Ethernet receive FIFO, and the two update buffers.

LVDS receive
------------

Each link runs four pairs at 480 Mb/s, a unit interval of 2,083 ps, with a
240 MHz clock that is edge aligned at the transmitter. The IDDRX2F samples on
the edge clock, and a DELAYF on every data pair moves the data so that the
sampling edge falls in the middle of the eye.

=====================================================  ======  ========
Item                                                   ps      Source
=====================================================  ======  ========
Unit interval                                          2,083
Transmitter skew, clock to any data pair (+-200)       400     assumed
Board skew within a link (+-50)                        100     assumed
Clock and data jitter, peak to peak                    150     assumed
IDDRX2F setup and hold window                          300     assumed
DELAYF setting, half of a 25 ps tap (+-12.5)           25      assumed
Drift of data delay and edge clock over PVT (+-150)    300     assumed
Remaining margin                                       808
=====================================================  ======  ========

The margin is +-404 ps about the centre of the eye. The centre is reached
when the edge clock arrives half a unit interval (1,042 ps) after the data
at the IDDRX2F, counting the DELAYF. The insertion delay of the forwarded
clock through its PCLK pin, ECLKSYNCB and edge clock tree is not modelled by
nextpnr, so the tap count cannot be derived here.

Every pair starts at ``DELAY_TAPS``, 21 taps (525 ps) on both links, after
each clk_rx reset. The host can trim each pair on its own through the
receiver registers 0x00001 to 0x00004 (doc/interface.rst) without a new
build, from 0 to 127 taps (0 to 3,175 ps, more than a unit interval). The
setting that centres the eye still has to be found on the board, for
example by stepping a pair across the eye while the lock-loss counter is
watched, and then made the build-time value.

LVDS transmit
-------------

Both links share one edge clock, and the forwarded clock is an ODDRX2F
sending 1010, so clock and data leave edge aligned. The receiving FPGA
centres its own sampling point.

=====================================================  ======  ========
Item                                                   ps      Source
=====================================================  ======  ========
Unit interval                                          2,083
ODDRX2F output skew within a bank (+-100)              200     assumed
PLL B jitter, peak to peak                             100     assumed
Duty-cycle distortion of the DDR output                100     assumed
Valid window at our pins                               1,683
Board skew within a link (+-50)                        100     assumed
Valid window at the far receiver                       1,583
=====================================================  ======  ========

The far receiver needs its own setup and hold window and centring error out
of the 1,583 ps. With the receive figures above (300 and 25 ps) and its own
drift (300 ps), 958 ps remain.

RGMII receive
-------------

The PHY adds its internal 2 ns delay to RXC (RGMII-ID), so data is stable
for a window around each RXC edge at our pins. The IDDRX1F samples on
clk_rgmii_rx, which reaches the I/O register from PCLKT1_0 through the
global network, while the data goes straight from the pad. Sampling is
therefore late by the difference of the two paths, called D below.

=====================================================  ======  ========
Item                                                   ns      Source
=====================================================  ======  ========
Data valid before the RXC edge at the PHY pins         1.2     assumed
Data valid after the RXC edge at the PHY pins          1.2     assumed
Board skew, RXC to data (+-0.1)                        0.1     assumed
IDDRX1F setup                                          0.3     assumed
IDDRX1F hold                                           0.3     assumed
Allowed D, least                                       -0.8
Allowed D, greatest                                    +0.8
=====================================================  ======  ========

The two 1.2 ns figures are those of the RGMII 2.0 timing table for a
transmitter with internal delay. The PHY is not chosen yet, so they are
marked as assumed. D is not modelled by nextpnr, and a global clock insertion
delay can exceed 0.8 ns. This interface is not signed off. If D turns out
too large, a DELAYG on each RGMII input can move the data by the same amount.

RGMII transmit
--------------

TXD and TX_CTL leave from ODDRX1F registers on clk_eth, and TXC from an
ODDRX1F on clk_eth90, which PLL A shifts by 2.0 ns (1.5 VCO cycles of
1.333 ns). Every TXC edge therefore sits 2.0 ns after a data change, giving
2.0 ns of setup and 2.0 ns of hold at our pins. The PHY's own transmit delay
must be off.

=====================================================  ======  ========
Item                                                   ns      Source
=====================================================  ======  ========
Nominal setup and hold at our pins                     2.0
PLL phase error between CLKOP and CLKOS (+-0.1)        0.1     assumed
Insertion difference of clk_eth and clk_eth90          0.2     assumed
ODDRX1F output skew within bank 1                      0.15    assumed
Board skew, TXC to data                                0.1     assumed
clk_eth duty cycle, 48 to 52 percent                   0.08    assumed
Setup and hold at the PHY pins                         1.37
PHY requirement, setup and hold                        1.0     assumed
Margin on each side                                    0.37
=====================================================  ======  ========

MDIO
----

MDC is clk_eth divided by 50, 2.5 MHz with 200 ns high and 200 ns low. We
change MDIO on the falling edge of MDC, so a written bit has 200 ns of setup
and 200 ns of hold at our pins against the 10 ns each that Clause 22 of
IEEE 802.3 asks. The skew between the two slow 4 mA outputs is assumed
below 5 ns, which leaves more than 180 ns on each side.

On a read the PHY drives each bit up to 300 ns after MDC rises (Clause 22).
The two-flop synchronizer delays the pin by two clk_eth cycles, so the bit
is taken 16 ns before the next rising edge leaves the FPGA, 384 ns after the
previous one. The return path costs the MDC output delay (assumed 10 ns),
the board twice (assumed 1 ns each way) and the input delay (assumed 3 ns),
which leaves 69 ns of setup. Hold is at least the 16 ns by which the sample
precedes the next MDC edge.

Frame-sync
----------

The board pulse is at least 1 us wide and passes a two-flop synchronizer
into clk_dp, so it is seen whatever its phase. It needs no budget beyond
being wider than two clk_dp cycles (16 ns).
