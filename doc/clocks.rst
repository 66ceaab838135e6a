Clocks and resets
=================

Two PLLs on the 25 MHz board reference make every internal clock, and the
two incoming links bring their own. PLL A gives the 125 MHz datapath and
Ethernet clocks, PLL B the 240 MHz transmit edge clock and the 90 MHz update
clock. Each clock domain has its own reset, released in its own clock, and
``rtl/clock_reset.v`` holds the PLLs, the clock supervision and the reset
tree. The I/O units and ``clock_reset`` are wrapped in
``rtl/wrasse_io.v``.

Clocks
------

============  ====================  =====================  =========================
Clock         Frequency             Source                 Network
============  ====================  =====================  =========================
clk_eth       125 MHz               PLL A CLKOP            global
clk_eth90     125 MHz, +90 degrees  PLL A CLKOS            global, TXC register only
clk_dp        125 MHz               PLL A CLKOS2           global
eclk_tx       240 MHz               PLL B CLKOP            ECLK1 of banks 6 and 7
clk_tx        120 MHz               CLKDIVF of eclk_tx     global
clk_upd       90 MHz                PLL B CLKOS            global
clk_rx_a      120 MHz               CLKDIVF of rx_a_clk    global
clk_rx_b      120 MHz               CLKDIVF of rx_b_clk    global
clk_rgmii_rx  125 MHz               rgmii_rxc on PCLKT1_0  global
============  ====================  =====================  =========================

The receive edge clocks run on ECLK0 (link A) and ECLK1 (link B) of bank 2.
clk_eth and clk_dp come from one VCO but are treated as asynchronous, so
either can be moved to another output later.

PLL settings
------------

We started from ``ecppll`` and changed one output divider of each PLL to
reach the VCO of the plan. These are the commands we ran and the figures
they printed (the ``sdiv`` line omitted):

.. code-block:: text

   $ ecppll -i 25 -o 125 --clkout1 125 --phase1 90
   Refclk divisor: 1       Feedback divisor: 5     clkout0 divisor: 5
   clkout0 frequency: 125 MHz    clkout1 divisor: 5
   clkout1 frequency: 125 MHz    clkout1 phase shift: 90 degrees
   VCO frequency: 625

   $ ecppll -i 25 -o 240 --clkout1 90
   Refclk divisor: 5       Feedback divisor: 48    clkout0 divisor: 2
   clkout0 frequency: 240 MHz    clkout1 divisor: 5
   clkout1 frequency: 96 MHz     clkout1 phase shift: 0 degrees
   VCO frequency: 480

   $ ecppll -i 25 -o 90 --clkout1 240
   Refclk divisor: 5       Feedback divisor: 18    clkout0 divisor: 7
   clkout0 frequency: 90 MHz     clkout1 divisor: 2
   clkout1 frequency: 315 MHz    clkout1 phase shift: 0 degrees
   VCO frequency: 630

``ecppll`` prefers the VCO nearest 600 MHz and keeps the first of two equal
candidates. For 240 MHz, 480 MHz and 720 MHz tie, it keeps 480 MHz, and
from there 90 MHz cannot be divided (it offers 96 MHz). Asking for 90 MHz
first gives a 630 MHz VCO, which cannot give 240 MHz. The plan's 720 MHz
keeps ecppll's reference and feedback dividers (5 and 48) and raises
CLKOP_DIV from 2 to 3, so 720 / 3 = 240 MHz and 720 / 8 = 90 MHz. For PLL A
ecppll's 625 MHz works as well, and we keep the plan's 750 MHz by raising
CLKOP_DIV from 5 to 6. The phase settings follow ecppll's rule: CLKOP_CPHASE
is half an output period in VCO cycles (rounded down), and a shifted output
adds its shift in whole VCO cycles to CPHASE and eighths to FPHASE.

=============  ====================================  ========================
Setting        PLL A                                 PLL B
=============  ====================================  ========================
Site           X1/Y4/EHXPLL_UL                       X2/Y94/EHXPLL_LL
Reference      A6, dedicated input                   A6 through a DCCA
CLKI_DIV, PFD  1, 25 MHz                             5, 5 MHz
CLKFB_DIV      5                                     48
FEEDBK_PATH    CLKOP                                 CLKOP
VCO            750 MHz                               720 MHz
CLKOP          clk_eth: DIV 6, CPHASE 3              eclk_tx: DIV 3, CPHASE 1
CLKOS          clk_eth90: DIV 6, CPHASE 4, FPHASE 4  clk_upd: DIV 8, CPHASE 1
CLKOS2         clk_dp: DIV 6, CPHASE 3               unused
=============  ====================================  ========================

CLKOS follows CLKOP by 1 + 4/8 VCO cycles, 1.5 x 1.333 ns = 2.0 ns, which is
90 degrees at 125 MHz. nextpnr derives 125 MHz for clk_eth90 and 240 MHz for
eclk_tx from these settings, and the bitstream holds CLKFB_DIV 47 and
CLKOP_DIV 2 (value minus one) at PLL0_LL.

PLL B loop filter
~~~~~~~~~~~~~~~~~

We asked ecppll 1.4 (Project Trellis) for PLL B in two ways:

- ``ecppll -i 25 -o 240`` gives CLKI_DIV 5, CLKFB_DIV 48 and CLKOP_DIV 2,
  so a 480 MHz VCO at a 5 MHz PFD.
- ``ecppll -i 25 -o 240 --clkout1 90`` keeps that VCO and returns 96 MHz
  on CLKOS (CLKOS_DIV 5), because 480 MHz has no integer divider for
  90 MHz.

We therefore raised CLKOP_DIV to 3 by hand, which moves the VCO to
720 MHz and gives 90 MHz with CLKOS_DIV 8. The PFD stays at 5 MHz, because
90 and 240 MHz share no VCO that a larger PFD from 25 MHz reaches with
CLKOP feedback. Both settings lie inside the ranges ecppll searches
(PFD 3.125 to 400 MHz, VCO 400 to 800 MHz).

For every setting it prints, PLL A's included, ecppll writes the same four
loop filter attributes: ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2. nextpnr copies them into
the configuration unchanged (the routed configuration of runs/pnr-full,
run 3, holds ICP_CURRENT 01100, LPF_RESISTOR 0001000, MFG_GMCREF_SEL 10
and MFG_ENABLE_FILTEROPAMP 1 for both PLLs), and clock_reset.v sets them
as attributes so they do not depend on a tool default.

What is known and what is not:

- Known: the divider settings, the VCO and PFD frequencies, the filter
  words in the bitstream, and that the simulation model locks (tb/prims
  models the PLL without a loop filter).
- Not known: whether these charge-pump and resistor values keep PLL B
  stable at a 5 MHz PFD with a feedback divider of 48, and what jitter they
  give on eclk_tx and clk_upd. The vendor's tools compute the filter from
  the PFD and divider settings, and the open tools give no such calculation
  and no characterization. No PLL has run on hardware, so a board
  measurement of lock and output jitter at 720 MHz is needed before the
  transmit links are trusted. It is listed in the known issues.

No ball feeds two PLLs (see the pin note). The reference enters on A6, the
dedicated input of the upper-left PLL, which becomes PLL A. PLL B is pinned
to the lower-left PLL with a BEL attribute and takes the reference from a
primary clock through a DCCA. The longer reference path does not matter,
because its outputs need no phase relation to PLL A's. Without the
attributes nextpnr places PLLs by distance and cell order, so we pin both
to keep the placement fixed from run to run.

Edge clocks
-----------

Receive. The forwarded clock goes from its PCLK pin to an ECLKSYNCB, which
drives the bank's edge clock and a CLKDIVF (DIV 2.0) whose output is clk_rx.
Each data pair passes a DELAYF and an IDDRX2F. DELAY_TAPS (21 by default) is
a parameter of ``lvds_rx_phy`` and the delay after every clk_rx reset, 25 ps
a tap in our model. The receiver steps each pair's delay from its own
register (interface.rst), with LOADN, MOVE and DIRECTION driven from clk_rx
logic. Four bits arrive
per pair and clk_rx cycle, and bit 4p+3 of ``rx_nibbles`` is the earliest.

Bit slip is done in fabric, one bit per pulse of ``bitslip[p]``, over the
last word and three bits of the current one. We do not use IDDRX2F ALIGNWD,
because nextpnr 0.11.1 connects ALIGNWD only for IDDR71B and leaves it open
on IDDRX2F. CLKDIVF ALIGNWD would move all four pairs of a link together,
which does not help per-pair skew. Four slips bring a pair back to its first
bit alignment one word later, so the link logic finds the word phase of
each pair from the training group.

Transmit. PLL B CLKOP feeds ECLKBRIDGECS CLK0 (CLK1 stays open, because
nextpnr cannot route a constant to the bridge), one ECLKSYNCB, ECLK1 of
banks 6 and 7, ten ODDRX2F and one CLKDIVF for clk_tx. The edge clock stays
inside ``lvds_tx_phy``, and ``clock_reset`` hands it the PLL output
``eclk_tx``. Each forwarded clock is an ODDRX2F sending 1010, so its edges
line up with the data transitions. D0 leaves first, and it carries bit
4p+3.

Start-up. Before a link domain leaves reset, ``clock_reset`` stops its edge
clock with the ECLKSYNCB STOP pin for 8 clk_eth cycles, holds the CLKDIVF in
reset for 8 more, releases the divider, restarts the edge clock and waits 32
cycles. The same sequence runs after every loss of the clock.

Clock supervision
-----------------

Each of clk_rx_a, clk_rx_b and clk_tx runs a 3-bit counter that only a
power-up reset clears, because it has to keep counting while its own domain
is held in reset. Its top bit is synchronized into clk_eth.

- No edge for 63 clk_eth cycles (504 ns) marks the clock lost. The domain's
  reset request rises at once.
- 64 edges in a row (2.1 us at 120 MHz) mark it back. The start-up sequence
  follows and then the request falls.
- clk_tx also needs PLL B in lock.

In the loopback testbench link A's clock was removed for 3 us. The loss was
seen 0.52 us later, and clk_rx_a left reset 2.65 us after the clock
returned, against the 100 us relock limit of the requirements.

The reset of a supervised domain is already asserted when its clock
returns, because its synchronizer is set without a clock (see below). The
first edge of the returning clock therefore sees reset, and the domain writes
nothing on its old state.

Clock crossings
---------------

Every crossing uses one of the project's crossing modules.

========================================  ==================  ==================  =============================
Crossing                                  From                To                  Module
========================================  ==================  ==================  =============================
receive samples and frame tokens          clk_rx_a, clk_rx_b  clk_dp              cdc_fifo
transmit words                            clk_dp              clk_tx              cdc_fifo
covariance snapshot, previous basis       clk_dp              clk_upd             dual-clock EBR, cdc_handshake
new basis                                 clk_upd             clk_dp              dual-clock EBR, cdc_handshake
register bus                              clk_eth             every other domain  cdc_handshake
Ethernet receive                          clk_rgmii_rx        clk_eth             cdc_fifo
frame-sync, lock, clock activity, status  board or any        destination         cdc_sync
every reset request                       clk_eth or PLL      each domain         cdc_reset_sync
========================================  ==================  ==================  =============================

cdc_fifo and cdc_handshake reset as a unit through cdc_unit_reset. Two
signals leave clk_eth for clock primitives without a crossing module: the
ECLKSYNCB STOP pins, which the ECLKSYNCB retimes to its own clock, and the
CLKDIVF RST pins, which change only while that edge clock is stopped.
eclk_tx and clk_tx meet only inside the IOLOGIC gearboxes, and clk_eth90
drives only the TXC register, whose data inputs are constant.

Reset tree
----------

Every reset is the output of a cdc_reset_sync in its own domain, and every
reset releases on the third edge after its request falls. Assertion comes in
two variants, chosen by the ASYNC_ASSERT parameter:

============  ==========================  ===================================
Variant       Domains                     Assertion
============  ==========================  ===================================
synchronous   clk_eth, clk_dp, clk_upd,   on the second edge after the
              clk_rgmii_rx                request rises
asynchronous  clk_rx_a, clk_rx_b, clk_tx  as soon as the request rises, with
                                          or without a clock
============  ==========================  ===================================

The synchronous variant keeps every reset edge timed against its clock, which
the domains with retained memories need (covariances, bases, tables,
statistics). The supervised domains can lose their clock, and a synchronous
reset would let them run two cycles on their old state when it returns. Their
only memories are crossing FIFOs, which are cleared as a unit, so an
assertion near an edge cannot corrupt retained state. The request that sets
their flops is the registered ``request`` of the supervision, never a raw
lock or clock signal, because a glitch on it would reset the domain. PLL B
lock reaches rst_tx through that register too.

``tb/cdc/run.sh`` stops the clock of both variants, raises the request,
restarts the clock and requires the asynchronous variant to be in reset at
the first edge, while the synchronous one shows reset only from the third.
With the synchronous code planted in the asynchronous variant the bench
fails.

Each domain reset then reaches its units through registered copies
(``reset_tree``), so no reset net spans the die (floorplan.rst). Every
clk_dp and clk_upd unit takes a copy two cycles behind the root, and every
unit of a domain leaves reset in the same cycle. The three transmit users
of rst_tx (link A, link B, the register crossing) take a copy one cycle
behind it that is set without a clock like the root, and rst_tx itself
clears the data serializers. The register crossings wait while
clock_reset requests a domain's reset (``domain_request``), so an access
never goes to a domain that cannot hold it off.

Requests are OR-ed from the sources below. The soft-reset bits come from
register 0x000002 (bit 0 clk_dp, 1 clk_upd, 2 clk_rx_a, 3 clk_rx_b, 4
clk_tx), and ``domain_in_reset`` feeds bits 8 to 4 of register 0x000003 in
the same order. A domain counts as in reset from its request until its own
reset is seen to end, so a domain without a clock stays in reset.

=============  =================================================================
Reset          Sources
=============  =================================================================
rst_eth        PLL A unlocked
rst_dp         PLL A unlocked, soft bit 0, clk_eth in reset
rst_upd        PLL B unlocked, soft bit 1, clk_eth in reset
rst_rx_a       soft bit 2, clk_rx_a lost or starting, clk_eth in reset
rst_rx_b       soft bit 3, clk_rx_b lost or starting, clk_eth in reset
rst_tx         PLL B unlocked, soft bit 4, clk_tx lost or starting,
               clk_eth in reset
rst_rgmii_rx   PLL A unlocked
=============  =================================================================

PLL A losing lock therefore resets every domain, because the register bus
and the clock supervision run on clk_eth. What a reset of one domain alone
does is summarized below, and the specification gives the detail.

=============  =================================================================
Domain alone   Effect
=============  =================================================================
clk_dp         The symbol in flight is dropped. Covariances, bases, exponents
               and tables survive, and a user whose valid bit is clear is
               re-initialized.
clk_upd        The update in flight is abandoned without a commit.
clk_rx_a/b     That link relocks from the training groups, and its frame in
               progress is aborted on both halves.
clk_tx         Outgoing frames under way are cut. The forwarded clocks keep
               running except during the start-up sequence.
=============  =================================================================

While one side of a crossing is in reset the other side holds, and a
register access to a domain in reset ends with status 3.

Verification
------------

``tb/io/run.sh`` runs the following, each in Icarus and in Verilator with
``--timing`` unless noted. Each bench is also run once with a planted fault
and must fail.

===============  ===============================================================================================  =================================
Bench            Checks                                                                                           Planted fault
===============  ===============================================================================================  =================================
tb_io_prims      model bit order, latency, both ALIGNWD slips, STOP, CLKDIVF RST, DELAYF step                     bit order reversed
tb_io_clocks     every period within 1 ps, 2.000 ns TXC phase, each soft reset alone, RGMII loopback              clk_upd expected at 96 MHz
tb_io_loopback   both links under 0 to 3.4 bits of skew, per-pair slip, 1,000 clean words, 3 us loss of clk_rx_a  one pair corrupted for two cycles
tb_io_pll_range  a 1,000 MHz VCO, which the PLL model must refuse (Icarus only)                                   the bench is the fault
===============  ===============================================================================================  =================================

The models take their port and parameter lists from the yosys ECP5 cell
library and their behaviour from the Lattice ECP5 and ECP5-5G High-Speed I/O
Interface technical note, as far as we found it described. Elsewhere we
chose a behaviour and wrote it down: the word boundary at the ECLK edge on
which SCLK rises, the one-word latency of IDDRX2F, one bit per IDDRX2F
ALIGNWD pulse, and one ECLK cycle per CLKDIVF ALIGNWD pulse. None of this
was compared with silicon. The place-and-route check of the I/O units with
the real LPF is recorded in ``runs/io-check/README.md``.

Known issues
------------

- The DELAYF controls (LOADN, MOVE, DIRECTION) enter the I/O logic from
  fabric flops and are not timed by nextpnr. The receiver holds MOVE and
  DIRECTION for several clk_rx cycles around each step.
- ecppll cannot produce either PLL as planned, so both settings were
  derived by hand from its output. The loop filter values are untuned (see
  PLL B loop filter above).
