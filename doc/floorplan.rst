Floorplan
=========

The pins fix the ends of the data flow. Both receive links enter on the
right side in bank 2, both transmit links leave on the left side in banks 7
and 6, and Ethernet, the reference clock and frame-sync sit on the top side
in banks 0 and 1 (pins.rst). Samples therefore cross the die from right to
left, and the covariance and projection lanes lie between the two link
columns.

Anchors
-------

The static placer decides every position except the cells below and the two
PLLs. ``syn/floorplan.py`` runs before placement (nextpnr ``--pre-place``)
and gives each of them a fixed site. The transmit and Ethernet block RAMs
sit beside the pins of their unit:

=============================  ==============  ==============================
RAM                            Site            Pins it serves
=============================  ==============  ==============================
link_a_tx samples (2), bases   X4, X6, X8 Y22  transmit link A, left, Y14-Y38
link_b_tx samples (2), bases   X4, X6, X8 Y70  transmit link B, left, Y53-Y92
eth rx_fifo (2)                X96, X98 Y22    RGMII, top, X71-X107
eth request and response       X100, X102 Y22  same
=============================  ==============  ==============================

Each projection lane keeps its four MULT18X18D in one group of two
neighbouring DSP slices (columns X, X+1, X+4 and X+5 of a DSP row) with its
basis RAM on the next EBR row. The update engine's lanes keep their four
multipliers in one group each as well:

===========================  ==================  ===============
Unit                         Multiplier groups   Basis RAMs
===========================  ==================  ===============
Projection lanes 0 to 3      X4, X13, X22, X31   X6, X15, X24,
                             on Y34              X33 on Y46
Projection lanes 4 to 7      X4, X13, X22, X31   X10, X15, X24,
                             on Y10              X33 on Y22
Projection energy squares    X40 on Y34          none
Update engine lanes 0 to 3   X31, X40, X49, X58  none
                             on Y58
===========================  ==================  ===============

The update engine's multipliers keep their registers in fabric, so their
blocks are named by synthesis. The script takes the four MULT18X18D under
each lane's ``mac`` and fails the run if a lane has another number.

The reason is in runs/pnr-full (run 6, seed 1). Without anchors the placer
put link A's basis queue at X69 and the Ethernet response buffer at X26, far
from the logic that reads them. The fetch registers and the frame builder
followed their RAMs, so link A's transmit logic spread from X5 to X102 and
the two failing paths of that run (clk_tx 114.2 MHz, clk_eth 120.7 MHz) each
crossed the die twice. Pipelining cannot remove such a path, because the
distance is set by where the RAM is placed.

The multipliers and lane RAMs had the same problem. In run 11 seed 4 the
placer spread the four multipliers of projection lane 6 from X9 to X106,
so one product crossed 70 columns to its adder (5.3 ns of routing, the
failing clk_dp path), and that lane's basis RAM sat at X24 Y70. The four
multipliers of update lane 0 lay between X9 and X115.

The script fails the run when a named cell is missing from the netlist or is
not of the expected type, so a renamed instance cannot silently drop its
anchor.

We first tried region constraints, which state the intent more directly.
With nextpnr 0.11.1 the static placer does not honour them. On a small
test design with every fabric cell in one region (tests/cases/region,
runs/pnr-full) it made no progress in 300 s, with 77.8% of the flops still
overlapping, while the heap placer put all 74 cells inside the region in
6 s. The heap placer routes this design poorly (run 6), so we keep the
static placer and anchor the RAMs instead.

Where the units sit
-------------------

The placer puts the other units as follows in the committed seed (the
release run at 027a936, seed 3, the 10th to 90th percentile of the BEL
coordinates of each unit's cells in routed.json):

==========================  ===========  ========  ================================
Unit                        Columns      Rows      Region
==========================  ===========  ========  ================================
Projection lanes and store  X9-X50       Y8-Y48    left, next to the transmit banks
Covariance lanes            X62-X110     Y49-Y85   right half, lower
Update engine               X14-X56      Y52-Y80   bottom left and centre
Ethernet port               X73-X102     Y4-Y23    top right, under its pins
Link receive A              X94-X119     Y30-Y43   right, towards bank 2
Link receive B              X82-X121     Y15-Y28   top right
Merge, sequence removal,    X53-X95      Y25-Y59   centre, between the receivers
scheduler, registers                               and the lanes
Link transmit A and B       X2-X63       Y7-Y84    left edge around their RAMs, with
                                                   the clk_dp write sides towards
                                                   the projection
==========================  ===========  ========  ================================

The EBR rows (Y22, Y46, Y70, Y82) show as the horizontal gaps in the
placement picture. The covariance lanes use 84 of the 208 blocks and the
projection 25, so both units spread over several rows. Two kinds of net
cross the die by construction: the write sides of the transmit FIFOs, in
clk_dp next to the projection, and the register bus crossings from clk_eth
at the top. Both go through cdc_fifo or cdc_handshake, whose routed delays
are bounded in timing.rst.

Reset distribution
------------------

Each clk_dp and clk_upd unit takes its own registered copy of its domain
reset (``reset_tree``), two cycles behind the root, so no reset net spans
the die. Run 6 seed 2 still failed clk_dp on the covariance's copy, one net
that ran from X63 to X122 across the six lanes. The covariance therefore
takes a copy one stage behind the root and adds a stage of its own for its
control and for each lane, so it leaves reset with the other units. Each
projection lane and fork adds a local stage to the projection's copy, and
leaves reset one cycle after the projection's control, which gives a lane
no work before a symbol starts.
