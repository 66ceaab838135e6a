Top-level testbench
===================

The testbench drives wrasse_top only at its pins and checks only what leaves them, plus
the FIFO fill levels and reset-release timing that it reads through hierarchical
references. The ECP5 primitives come from tb/prims, and the expected data come from the
bit-exact model through model/vectors.py. The results of each run are
recorded in runs/top-sim.

Bench
-----

| File | Contents |
|---|---|
| tb_top.v | clocks, DUT, RGMII PHY model, serial NOR flash model on the flash pins, script interpreter, four-state check |
| tb_link_driver.v | one incoming link at 480 Mb/s on its own drifting forwarded clock, with a skew per pair |
| tb_link_monitor.v | one outgoing link deserialized at the pins, every word written with its time |
| tb_reset_probe.v, reset_probes.vh | cycles from each domain's reset release to its first register access and stream transfer, bench hooks, basis state at a reset, stream probes |
| tb_trailer_probe.v | each trailer's time through one transmit sample FIFO and the FIFO's low-water mark |
| tb_lock_probe.v | times of a receiver's forwarded-clock stops and returns, clk_rx reset releases and lock changes |
| tb_access_probe.v | idle cycles of a register access held at a crossing, on both sides of it |
| tb_return_watch.v | FIFO writes and pin changes of a supervised domain between the return of its clock and its reset release |
| fifo_probes.py | writes the include that tracks the high-water mark of every cdc_fifo below the DUT |
| prepare.py | vectors, host frames, script and expectations of one case |
| check.py | frame, trailer, latency, response, counter, FIFO and stream probe checks of one run |
| flash_case.py | host steps of the flash case with the flash port model's answers, and their checks |
| coverage.py | line coverage of rtl/ per file from Verilator's coverage.dat |
| tb_standin.v | stand-in DUT that replays the expected frames, for checking the bench alone |
| run.sh | builds, runs and checks the cases |

The incoming links send training groups from time zero, so the receivers lock while the
host loads the unit. The word files start when the script reaches its start step. Each
link clock comes from a phase accumulator in units of 1e-6 ps, so the mean frequency is
exact although every edge falls on a 1 ps step. Link A starts at +80 ppm and drifts by
+20 ppm over the first millisecond, link B runs at -70 ppm. Data leave on the clock
edges, as the front end sends them, and reach the pins after a skew of their own pair
(see the link model below).

The RGMII model waits for phy_reset_n, sends each host frame with preamble and SFD on a
125 MHz clock 31 ppm slow of the reference and 2 ns behind the data, and captures every
response on rgmii_txc. The testbench checks the FCS, the sequence number and the status
of each response as it arrives, and check.py parses them again with model/wrasse/host.py.

The outgoing monitors sample each bit 1 ns after its clock edge and find the word phase
from two training groups in a row on all four pairs. After a transmitter reset the phase
is searched again and a realign line is written. Each monitor also counts the basis
frames that start on its link, so the script can wait for one.

Bench hooks reach into wrasse_top by hierarchical name and exist only in RTL runs. The
script can hold the read side of either transmit sample FIFO by showing its transmitter
an empty FIFO, stretch or stop an output of PLL B (clk_upd or the transmit edge clock)
through the bench control of tb/prims/EHXPLLL.v, and wait for the end of the next basis
commit. The PLL control is given in thousandths of the nominal period, and 0 stops the
output. Without a hook or a plusarg the PLL model runs as before. A hook can be undone a
given time later while the script goes on, one at a time.

The largest catch-up burst is made by holding the merge's go low (hook 5) from before a
SOF until a given number of sample pairs wait on both links, so that both halves wait as
they do behind a low proj_ready. The hold is forced and released on the falling edge of
clk_dp, because on the rising edge some merge flops take the old value and some the new
one. Entries keep arriving while the backlog drains at one pair a cycle, so the run is
about 1.9 times the backlog. The merge drops a start held for 256 cycles, so the burst
and dpreset cases release at 118 pairs on the later link (about 248 cycles), which gives
a run of 225 pairs. Hook 6 holds go low for a given number of cycles from the first in
which both halves wait, and the burst case uses it to hold symbol 3 for 300 cycles. That
symbol is dropped at the limit, neither link sends its frame, and 0x100011 counts it.

The stream probes, also RTL only, report per run:

| Probe | Reported as |
|---|---|
| trailer lead | per link and symbol, the write of R0 and R1 into the transmit sample FIFO (the 16 x TONES + 1st sample entry after the START entries) and the transmitter's pop of it |
| low-water mark | the smallest level of each transmit sample FIFO while its transmitter sends a symbol frame whose END has not been written, over the frames that end with END |
| pair run | the longest run of merge_valid in consecutive clk_dp cycles |
| b FIFO | the high-water mark of b_level in proj_top (512 entries) |

Link model
----------

Each data pair of an incoming link leaves tb_link_driver.v on an edge of the forwarded
clock and reaches its pin a fixed skew later. In the receiver the DELAYF model adds taps
times the tap size, and the IDDRX2F model samples on both ECLK edges, which are the clock
pin's edges because the clock models add no insertion delay. A sample taken less than
half the edge window before or after a data change at the gearbox input reads a random
bit. The bits come from $random with a seed made of +edge_seed and the instance name, so
a run repeats exactly and another seed changes only the bits inside the windows.

With a bit of UI = 2,083 ps, a pair with skew s sampled at tap n of size T sees its next
data change x = (nT + s) mod UI after the sample. The sample is clean when

    W/2 <= x <= UI - W/2

for an edge window W. The defaults are W = 300 ps, T = 25 ps and these skews:

| Link | Pair 0 | Pair 1 | Pair 2 | Pair 3 |
|---|---|---|---|---|
| A | 0 ps | 110 ps | 220 ps | 60 ps |
| B | 170 ps | 120 ps | 250 ps | 30 ps |

They stay inside the +-250 ps of a real board. At the build-time 21 taps x runs from
525 ps (pair A0) to 775 ps (pair B2), against a clean range of 150 to 1,933 ps, so the
smallest margin is 375 ps (15 taps) on pair A0. At 20 ps taps it is 270 ps and at 30 ps
taps 480 ps. The delay case moves four pairs, and its tightest point is pair B1 at 5 taps
(x = 245 ps, 95 ps inside the window). A pair with no skew would sample that tap inside
the window, which is why pair B1 carries 120 ps.

The model settles each sample at the next ECLK edge, once the change after it is known,
and keeps the word timing of the plain gearbox. A change later than that next edge is not
seen, which matters only for windows wider than two bits, where no eye is left anyway. A
sample that a runt ECLK pulse settles too early reads a random bit.

A case sets the model through its links entry, which prepare.py turns into plusargs:

| Key of links | Plusarg | Default | Sets |
|---|---|---|---|
| a_skew_ps, b_skew_ps | +link_a_skew_ps=0,110,220,60 | table above | the four pair skews of one link, 0 ps or more |
| window_ps | +edge_window_ps=300 | 300 | the edge window of every IDDRX2F |
| a_window_ps, b_window_ps | +link_a_window_ps=N | window_ps | the window of one receiver's four gearboxes, RTL runs only |
| seed | +edge_seed=N | 1 | the seed of the random bits |
| tap_ps | +delayf_tap_ps=T | 25 | the tap size of every DELAYF without a TAP_PS parameter |

The smoke case at commit 4cab051 shows both settings at work. With
+link_a_skew_ps=0,0,0,1500, pair A3 samples at x = 2,025 ps, 58 ps before a change, link A
never locks, no symbol or basis frame leaves either link and check.py reports 51
failures. With +link_a_window_ps=100 added, the same run passes.

The per-link windows are set through hierarchical names in tb_top.v, so a run of the
stand-in or the netlist fails when it is given one. A unit bench can give a DELAYF its
own tap size through the TAP_PS parameter or by writing its tap_ps, and an IDDRX2F its own
window by writing its window_ps. tb/io/tb_io_edge.v checks the window, the tap sizes and
the driver skews.

Short cases and spacing
-----------------------

The vector writer spaces frame starts 30,000 link cycles apart. For the CI cases
(TONES=64) prepare.py cuts 14,000 idle words in front of every SOF, so frames start
16,000 cycles (133 us) apart, and the DUT is built with MIN_SPACING = 29,990 - 14,000 =
15,990. The update takes 9,903 clk_upd cycles (110 us) and commits about 134 us after
its symbol's SOF, just after the next SOF. With two users sounding in turn, every basis
is therefore committed before its user's next symbol, as the model assumes, but a case
with one user must not have more than one symbol. A cut is refused unless the words
removed are idle on both links. An early frame of the vector writer (29,988 cycles)
becomes 15,988 cycles and is still dropped. The full-size case keeps the 30,000-cycle
spacing and MIN_SPACING.

Cases
-----

| Case | Set | What it does |
|---|---|---|
| smoke | CI | users 0 and 17, three occasions each |
| faults | CI | one fault of every kind of the vector writer, three users, with an ABT in place of block 0 on link B and a reinitialization written in a symbol of the same user |
| resets | CI | each domain reset alone in mid-traffic, with an access right after each release |
| firstaccess | CI | a register read and a write held by the 0x000007 pulse of clk_dp, clk_upd and clk_tx, and by a stopped forwarded clock of clk_rx_a and clk_rx_b, before the links start |
| checksum | CI | requests with a good, a corrupted and a zero UDP checksum, and a dropped write |
| delay | CI | receive taps written in idle and read back with their targets, then a clk_rx_b reset, after which the pairs step back to their held targets |
| scan | CI | both links skewed so that 21 taps lie outside an eye, scanned at once over UDP, traffic, then a stop of link A's clock and its relock at the scanned taps |
| flash | CI | a flash update over UDP during traffic on both links (three pages across a sector boundary programmed and verified, golden image and jump page writes refused), then a clk_eth reset in a page program, a command write in the first cycle after it and the recovery |
| xcheck | CI | four-state run in Icarus |
| powerup | CI | every register block read after power-up with idle links, once from all-ones and twice from random register values |
| lock | more | lock losses in the header, payload, trailer and idle |
| clockloss | more | link A's forwarded clock and the transmit PLL output stopped in mid-frame |
| power | more | a 30 dB power step in one user's channel |
| txfull | more | TONES=128: a transmit sample FIFO filled by a held read side, both filled by a slowed transmit clock, the transmitters' ABT counts, then a clk_tx reset in a symbol |
| skips | more | an update skipped at a busy engine, one skipped at a held crossing, one abandoned, and a fold lost |
| basisloss | more | a clk_dp pulse with basis frames queued and a transmit clock stop inside a basis frame |
| residual | CI | a full-scale user (-10 dB back-off), a low-level user (75 dB) and a flat user inside the initial basis whose residual clamps at zero, with residual register reads before any trailer and mid-run, after writes to them that must be ignored |
| burst | CI | the starts of symbols 2 and 5 held until 118 pairs wait on both links, a run of 225 pairs, b FIFO against 240, and the start of symbol 3 held 300 cycles and dropped |
| crclast | CI | a bit error in the last tone of link A and a CRC failure on link B, ABT at the CRC position after a zero trailer slot, transmit counters |
| dpreset | CI | a clk_dp pulse 10 us into a held-start symbol with the b FIFO full, then the next symbols' trailers, residual registers kept through the reset |
| lostfold | CI | the folds of user 0's second symbol and user 17's last symbol lost to clk_dp resets, one before and one after the symbol's trailer is written, residual registers read in the lost state, after the next symbol and at the end with user 17 still invalid |
| fullrange | more | TONES=768, a flat user at full scale (E_h 2.64e13) and a random user at -10 dB |
| full | release | TONES=768, two users, 20 occasions each |

In the faults case the host reinitializes user 17 at word 720 of its symbol 13 (6 us
after the SOF), while the blocks still arrive. That symbol must fold onto its stored
covariance and commit the model's usual update, and the user restarts at symbol 16 in
warm-up (H0 bit 8 set, H2 = 0) on the initial basis, whose basis frame carries H2 = 1. Its
per-user word 6 is read right after the write and again 2,400 words after the last sample
of symbol 14, when the commit of symbol 13 has ended, and the valid bit must read 0 both
times. Word 1 must read 1 at the end. With three users in turn every commit ends before
the user's next symbol. The standard reinitialization of user 0 is written 2,400 words
before the SOF of its symbol 15. Link B's half of symbol 11 carries ABT in place of the
training group of block 0, so its frame may be missing on both links, and a missing frame
must not count at 0x00011.

In the firstaccess case every reset happens before the links start, so the counters of
every domain are compared. The engine-busy skip comes from clk_upd run at a third of its
rate for 153 us from the last word of symbol 1, so update 1 is still running when the
fold of symbol 2 ends. The skip at a held crossing holds clk_upd in reset from 5 us before
the last input word of symbol 5 for 20 us, which covers the end of its fold. The global
update counters are read before the clk_dp reset that loses the fold of symbol 8, because
that reset clears them.

The txfull case runs at 128 tones, because a symbol of 64 tones (1,027 entries) only just
overfills the 1,024-entry FIFO. Link A's read side is held from 20 us before symbol 1,
so that FIFO fills about half way through the symbol while link A's transmitter has not
started, and link B's frame is under way. For symbol 2 the transmit clock runs at a
twelfth of its rate, which stays inside the clock supervision's limit, so both frames
are under way when the FIFOs fill.

In the basisloss case clk_upd runs 5% slow during update 2, so its commit ends while the
frame of symbol 3 is under way and its basis frame waits in the queue. At the end of that
commit the host writes the clk_dp pulse, which lands during the input of symbol 3. The
transmit clock stops on the first word of the next basis frame that leaves after symbol
5. The reset probes record the basis queue levels and whether a basis frame is under way
at each clk_dp and clk_tx reset, and the check fails unless the case met the state it
aims at (62 or more entries queued on both links, or a basis frame under way on both).

In the lostfold case each clk_dp reset is a register write sent at the last sample word
of the symbol. The one in symbol 2 asserts about 0.4 us after its fold starts, before the
trailer is written 2.26 us after the fold start, and the one in symbol 5 is sent 400 words
later and asserts about 3.7 us after the fold start, after the trailer and before the fold
ends at 5.0 us. Both outgoing frames are cut with ABT, and each reset drops the basis
frame queued behind the cut frame. A lost fold allows two figures in the user's residual
registers, those of the lost symbol and those before it, so the case sees each once. User
0's next symbol is reinitialized into warm-up, and its trailer must be compared on both
links.

In the residual case the flat user's update from its rank-one covariance replaces three
degenerate columns in each of its three iterations and takes 12,855 clk_upd cycles, longer than the 133 us period, so the
folds of symbols 3 and 6 end at a busy engine and the case marks both updates skipped.
The flat user sends 400 times the signs of its sequence on every antenna, so h is 566 on
every antenna and tone, and 4 E_c exceeds E_h by the rounding of c (E_res clamps at zero).

Cases are described in tests/cases/top/cases.json. Steps in a case's prelude run after
the ARP exchange and before the setup writes, while the links idle. Actions run at a link
A word counted from a symbol's SOF ("last" is its last sample word, after_last adds to
it).

| Key | Kind | Meaning |
|---|---|---|
| pulse_access, pulse_status, clock_access, checksum | prelude | first access after a 0x000007 pulse or a stopped receive clock, the pulse register while it runs, the checksum sequence |
| scan | prelude | eye scans of the links named ("a", "b" or "ab") at G = groups, started back to back, with the reads before and after them |
| soft_reset, pulse_reset, clock_stop | action | domain reset through 0x000002 (with the access after the release), through 0x000007, or by stopping a forwarded clock |
| hook | action | bench hook [number, argument, argument], with undo after ns and next_basis to wait for a basis frame start |
| write, read, read_now, basis_read | action | register writes, reads with rules after read_ns or at once, the committed basis against the model |
| residual_read | action | every user's residual registers after read_ns, against the figures the model left after symbol "of" |
| mark | action | carries outcome flags for a symbol and runs nothing |
| scan_reread_ns | action | the scan status and taps of the action's link read that long after it, against the scan |
| reinit | action | the user's reinitialization written at that word of its symbol, which the vector writer applies at the user's next symbol |
| drops, reinit_next, skips_update, abandons_update | flag | the symbol's input dropped (from its first sample for a hook), its fold lost, its update skipped or abandoned, as given to the vector writer |
| cuts_output, stops_frame, stops_basis | flag | the outgoing frame may be cut, or must stop without CRC and EOF |
| drops_bases, loses_bases | flag | basis frames that must not be sent, or may be missing |
| tx_cut, unsent | flag | the symbol is cut at a transmit FIFO, and the links ("a", "b" or "ab") that must not send it |
| resets, basis_at_reset | flag | the domain a hook resets, and the basis state its reset must meet |
| levels, flat | case | a user's back-off in dB, or a flat user's amplitude, for the vector writer |
| aims | case | clamped symbols, largest and smallest E_h that the model must show, or prepare.py fails |
| burst, b_fifo_bound | case | the pair run the case must reach, and the bound of the b FIFO |
| relock | case | links whose forwarded clock stops and that must lock again within 100 us of its return |
| flash_update | action | the flash steps during traffic (Flash case below) |
| flash | case | preloaded pages, erases, programmed pages, refused commands, pages read back unchanged and the reset in a program, for the flash steps |
| power_up, starts | case | no setup writes and no traffic, only the power-up reads, and the plusargs of each run of the case (Power-up case below) |

Bench hook numbers: 1 arms a first-access probe, 2 holds a transmit read side, 3 stretches
a PLL B output, 4 waits for the end of the next basis commit, 5 holds the next symbol start
until a number of pairs wait, 6 holds it for a number of cycles, 7 writes the flash model's
counters to the report, 8 resets clk_eth in a page program (Flash case below).

Checks
------

| Check | Fails on |
|---|---|
| symbol frames | any word different from link_{a,b}_symbols.hex, trailer R0 to R7 included, a missing or extra frame, a wrong end (EOF, ABT or cut) |
| trailers | no trailer compared on a link, no warm-up trailer compared where one is expected, a nonzero trailer slot before ABT at the CRC position, ABT inside the trailer slot, the first symbol of a user after its lost fold without its trailer compared on both links |
| residual registers | a word of 0x102000 + 4u + j other than the model's figures of the user's last symbol with a good CRC (either of two after a lost fold), or E_h and E_res that are not the figures of one such symbol |
| stream probes | no trailer lead, low-water mark, pair run or b FIFO mark reported in an RTL run, a trailer lead under 640 ns (the specification's 80-cycle margin), a b FIFO mark over the case's bound, a pair run outside the case's aim |
| basis frames | any word different from link_{a,b}_bases.hex, a missing or extra frame |
| latency | last projected sample at the pins more than 20 us after the last input sample of either link |
| host responses | bad FCS or checksum, wrong sequence number, status other than expected, no response within 200 us |
| counters | a register value other than the scenario's (see below) |
| FIFOs | a cdc_fifo whose level reaches its depth on either side |
| four-state | tx_*_clk, tx_*_data, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, flash_cs_n, flash_mosi or the MCLK ball X or Z after the power-up reset |
| flash model | a protocol error counted by the serial NOR model, in any case |
| flash | see the flash case below |
| dropped requests | a response to a request that must be dropped (bad UDP checksum), within 100 us |
| first access | an armed access that did not meet its crossing in hold, or that reached the register port later than the first cycle the crossing could present it |
| returning clock | a FIFO write enable or RAM write of clk_rx_a or clk_rx_b, or a change of tx_*_data, from the first edge of a returned clock to its domain's reset release |
| transmit FIFO cut | a cut symbol that does not end with ABT on both links, differs from the model before its zero pad, or is cut at different words on the two links |
| filled FIFOs | a FIFO that the case fills on purpose and that does not reach its depth |
| basis at a reset | a case whose clk_dp or clk_tx reset did not meet basis frames queued or under way on both links, as the case intends |
| stopped frames | a frame under way at a clk_tx reset that ends with EOF or ABT, a queued basis frame that is sent after a reset, a basis frame within one symbol frame of a clk_tx release |
| eye scan | see the eye scan case below |
| relock | no lock within 100 us of a forwarded clock's return on a link the case names, or no lock probe events |

What the frame check accepts:

- A dropped symbol (lock loss or a reset of clk_dp, clk_rx_a or clk_rx_b in its frame) may
  have no outgoing frame. If it has one, the frame must end with ABT and match the
  expected words before the drop point and before the zero pad of the last block.
- ABT comes in place of a block's training group or at the CRC position, never in the
  trailer slot, and at the CRC position the trailer slot is zeros. A symbol dropped after
  its last sample (a CRC failure or a bit error) must end with ABT at the CRC position.
  The projection drops the tones still in its lanes at the abort (nine of a projected
  symbol, two in warm-up), so the last block may end in zeros.
- An aborted symbol (CRC failure, bit error, ABT from the front end) must have a frame
  ending with ABT, with the same prefix rule. When the drop comes in the first two blocks
  the frame may be missing, because the transmitter may not have started it.
- Around a clk_tx reset, or a clk_dp reset after the symbol has passed the merge, the
  frame under way may be cut, with or without ABT. Its words before the cut must match,
  except the last one, because rst_tx clears the serializers in the middle of a word. A
  frame stopped by a clk_tx reset shows zero words from the stop on.
  Words outside frames are reported and allowed in such a case.
- Basis frames named optional by a case (loses_bases) may be lost.
- A symbol cut at a full transmit FIFO must end with ABT, match the model before the zero
  pad of its last block, and carry its last model word at the same position on both
  links. A link whose transmitter had not started the frame must not send it.
- A frame under way at a clk_tx reset (stops_frame, stops_basis) must end without CRC
  and EOF and match the model up to the stop. Basis frames queued behind the frame under
  way at a clk_dp or clk_tx reset (drops_bases) must not be sent.
- No basis frame may start within one outgoing symbol frame (8 + 516 x TONES/16 + 8
  cycles at 120 MHz) of any clk_tx reset release.
- The update outcome of a symbol (update, skip, abandon, fold lost) is given to the vector
  writer with --skip, --abandon and --lost, and later symbols of the user project on the
  basis that outcome left. A clk_dp reset in a fold is a lost fold, a clk_upd reset with
  an update in flight an abandon, and a fold that ends at a busy engine or at a held
  update crossing a skip.
- After a clk_dp reset the host writes lambda, the user configs and the stream enable
  again, because those registers return to their reset values. The sequence table is
  memory and is not reloaded.

Levels are sampled only while neither side of a FIFO is in reset or hold.

First access after a reset
--------------------------

An access that finds its crossing in hold waits at the source side (reg_xing in state
READY). The first cycle in which the crossing can present it is defined on both sides:

- Source (clk_eth). The handshake must take the request (src_valid with src_ready) in
  the first cycle in which the access waits in reg_xing, the crossing shows src_ready
  and the destination's reset has ended. A domain whose clock has stopped cannot raise
  its hold, so src_ready alone does not show that the request could go.
  Every further cycle counts as source idle.
- Destination. bus_valid must be high one cycle after the first cycle in which the
  destination side is out of reset and hold, not serving, and sees the synchronized
  request toggle differ from its answer toggle. Every further cycle counts as
  destination idle.

The probe fails an access with any idle cycle, or one that never met the crossing in hold,
and check.py fails a run in which an armed probe saw no access. The cycles from the
destination's reset release to bus_valid are reported. The unit reset of the crossing
needs about 16 destination cycles after the release, as the resets case measured.

Returning clocks
----------------

A supervised clock (clk_rx_a, clk_rx_b and the transmit edge clock from PLL B) that has no
rising edge for 100 ns has stopped. From its first edge back until its domain's reset has
been seen asserted and then released, the watch fails on any FIFO write enable (the wr_en
input of the receive FIFO) or RAM write (wr_push) of clk_rx_a or clk_rx_b, and on any
change of tx_a_data or tx_b_data. The forwarded transmit clocks are that returning clock
and are not checked. The edge clock stop of the clock supervision during its start-up
sequence also counts as a return, and the reset covers it.

Counters are read at the end and compared with values derived from the scenario:
symbols accepted, dropped and unpaired, updates started and skipped, bases committed,
basis frames queued and dropped, each receiver's frames passed and aborted, CRC
failures, early frames, lock losses and relock time (at most 12,000 cycles, 100 us),
transmit underruns, and per user the accepted occasions since the last init, bases
committed, updates skipped, the valid bit, the exponent and the largest mantissa.
Counters of a domain that was reset in the run are printed but not compared. In the lock
case the relock time is also read after each event.

The symbols accepted, the update counters and the per-user fields 1, 3, 4, 6 and 7 come
from the vector writer's counter rules. The stream counters are compared after a clk_dp
reset only when every clk_dp reset of the case is a lost fold, which the model accounts
for. After a clk_upd reset, updates done (0x200010) counts the commits of the symbols that
follow it. A case may give a register its own rule, which is then compared whatever was
reset. A symbol frame closed by a clk_dp reset counts at 0x00012 of the transmitter, and a
case with such a reset gives that count itself (skips, dpreset), or it is not compared.

The frames closed with ABT (0x00011 of each transmitter) are compared in every case and
at every read of them. The expected count is the number of symbol frames that the
monitor saw end with ABT on that link, after the last clk_tx release and before the read
was answered. A frame whose drop or cut came before it started is not on the pins and does
not count, whether the case requires it to be absent or only allows it. Basis frames
closed with ABT are not counted. The txfull case reads both counts before its clk_tx
reset, after link A left out the frame of symbol 1 and both links closed symbol 2 with
ABT.

Eye scan case
-------------

The scan case gives every pair of both links a skew from the link model, at the default
300 ps edge window and 25 ps taps, so that 21 taps lie inside an edge window on pair 1 of
each link and neither link locks after reset. In its prelude the host reads each
receiver's status and taps, starts a scan of link A and one of link B back to back at
G = 16 (writes of 0x300005 and 0x400005 through model/wrasse/host.py), waits the longest
scan time of the specification (24,056 cycles, 200.5 us) and 3 us more, and reads the
scan control and status, the taps and the five result words of each pair. The setup
writes and the traffic follow. Link A's forwarded clock stops for 20 us in symbol 2,
which drops that symbol on both halves as a stall, and 30 us after the clock returns the
host reads link A's scan status and taps again.

prepare.py computes each pair's pass map from its skew, window and tap size, applies the
centre rule of host.py to it and takes the eye centre nearest that point, half a UI from
the data changes. It refuses skews whose rule would change with the window two taps wider
or narrower, a pair that would fail, and a link on which 21 taps lie inside every eye.

| Link | Pair | Skew | Eye centre (taps) | Rule | Passing run or transition |
|---|---|---|---|---|---|
| A | 0 | 0 ps | 41.67 | bounded | 7 to 77 |
| A | 1 | 1,558 ps | 62.68 | bounded | 28 to 98 |
| A | 2 | 583 ps | 101.68 | one transition, run above | 55 to 66 |
| A | 3 | 1,000 ps | 85.00 | bounded | 50 to 120 |
| B | 0 | 250 ps | 31.67 | one transition, run below | 68 to 79 |
| B | 1 | 1,600 ps | 61.00 | bounded | 26 to 96 |
| B | 2 | 900 ps | 89.00 | bounded | 54 to 124 |
| B | 3 | 400 ps | 25.67 | one transition, run below | 62 to 73 |

check.py decodes the reads with host.py, which refuses a word that sets a bit the
interface does not define, and fails the run on any of these:

- status not done, or running, disturbed, abandoned, a failed pair, scans done other
  than 1, or G other than the case's, when read after the longest scan time
- an outcome, run, centre or rule flag other than the centre rule gives on the pass map
  read back, or a failed-pair bit that disagrees with the outcome
- a centre more than 3 taps from the eye centre under the bounded rule or more than
  0.24 ns under the one-transition rule, or a rule other than the eyes predict
- a tap applied or a target other than the centre after the scan, or after the clock
  loss, or a scan status after the clock loss other than after the scan
- a lock of a scanned link before its scan start was answered, no lock after it, and no
  lock within 100 us of the return of link A's clock (lock probe)

The traffic is compared with the model on every word, trailers included, as in every
other case. The lock bit of each link is read at 0x300000 and 0x400000 before and after
the scans.

Each check was seen to fail on a bad input:

| Bad input | Failures |
|---|---|
| the case without the scan prelude (a copy of the case in another cases file) | no lock on either link, every symbol and basis frame missing, counters, no relock after the clock loss (49 in all) |
| no pair skew and no edge window (receiver at 92d80c9, bench before the link model) | both links locked 5.4 us into the run, before their scans, and every pair failed for lack of a transition |
| check.py --plant scan-centre (eye centres 5 taps higher) | the five bounded pairs off their eyes |
| check.py --plant scan-delay (taps after the clock loss 1 higher) | every pair of link A |
| check.py --plant relock (limit 1 us) | the relock of 8.12 us |
| the link model's default skews of link B given to prepare.py | refused, because pair B0 at 170 ps changes its rule within two taps of the window |
| the link model's default skews of link A given to prepare.py | refused, because 21 taps lie inside every eye of link A |

The planted step of run.sh reruns the three check.py plants on every CI run. The
host.py decoders are tested in model/tests/test_host_scan.py, with a planted fault for
each test in model/plant_tests.py.

Not checked here: a disturbed or abandoned scan, G other than 16, a frame during a scan,
one link scanned while the other carries traffic, and tap sizes other than 25 ps. The unit
bench of the scan covers those.

Flash case
----------

The flash pins carry the serial NOR model of tb/spi_nor in every case. Its SCK is the MCLK
ball of the USRMCLK model inside the flash port, whose path run.sh gives as FLASH_MCLK to
RTL runs in Verilator and Icarus. The stand-in and the netlist have no such path, so their
flash model sees no clock. The bench builds wrasse_top with FLASH_TICK_LOG2 = 6, a tick of
64 clk_eth cycles, and scales the part's typical times by the same 2^-10 as the port's
timeouts:

| Operation | Flash model | Port timeout |
|---|---|---|
| page program | 0.68 us | 6.1 us |
| sector erase | 43.9 us | 781 us |
| block erase | 146 us | 3.9 ms |

A protocol error that the model counts fails every case, in the testbench at the end of
the run and again in check.py. The model holds the pages that a case preloads from 1 ns
on (+flash_load).

In the flash case the host drives the port with host.py requests over UDP from the first
symbol on, while both links carry the six symbols of the smoke case:

- the status, then the identification
- sector erases at 0x000F00 (the port erases from 0x000000) and at 0x001000
- pages of random bytes programmed at 0x000F00, 0x001000 and 0x001100, each buffer written
  in one burst of 64 words
- a sector erase and a block erase at 0x400000, a program of the jump page at 0xFFFF00
  and a program at 0x001180 that crosses a page, all refused
- the three pages read back, and 64 bytes each of 0x002000, 0x400000 and 0xFFFF00, which
  the model held from the start

Every page that the case writes or reads was preloaded with random bytes, so a missing
erase shows in the read-back. A command is one burst that writes the address and the command.
The script waits for the command's longest time and then reads the status and the
identification word. For a program that is the port's own share of 8,520 cycles plus the
flash's time. The status of a program or erase that must be taken is also read right
after the command and must show busy. The words of every read come from the flash port model (model/wrasse/flash.py)
driven by the same requests in prepare.py, and the buffer reads are compared byte for
byte with what was written or preloaded. Hook 7 writes the flash model's counters before
and after every command. check.py requires one write enable and one program or erase at
the right address and size for each command taken, and no transfer at all for each one
refused.

A clk_eth reset resets every other domain too, so the reset comes after the counter
reads, with the links idle. The host writes the buffer for a page at 0x001200 and its program command.
Hook 8 waits until the flash model has taken 100 data bytes and then writes PLL A's LOCK
output low for 200 ns. The PLL model stops its outputs when it loses lock by itself, and
the synchronous reset of clk_eth would then never assert, so the bench drops LOCK with the
clocks running. Chip select rises at the port's third clk_eth edge after the drop, in the
first bit of the next byte and before its SCK rise. In the first clk_eth cycle after the
release (the first edge that sees rst_eth low) the bench presents a program command
write on the port's bus by force, and a status read as soon as the write is answered. No
host request can meet that cycle, because the Ethernet path resets with the port. The
host then waits for the PHY reset to end, reads the status, sees a program refused as not
identified, reads the cut page, identifies the part, programs the page again and
verifies it.

check.py takes the bits that the flash had at the chip-select rise and applies the rule of
the specification's Modes table to the page (the bytes taken are programmed if chip select
rose on a byte boundary after the first data byte, and nothing otherwise). It compares the
read-back with that, and fails when the cut missed the boundary that the case aims at.
The first access must come at edge 1 with bus status 0, and the status after it must be
the model's (busy, recovering, ignored command). No write enable may reach the flash from
the reset to the identified program. Outgoing words outside frames are allowed only from
the reset on, when clk_tx resets with clk_eth.

Each check was seen to fail on a bad input:

| Bad input | Failures |
|---|---|
| check.py --plant flash-verify (byte 100 of the second verified page one bit off) | that page's byte compare |
| check.py --plant flash-golden (the golden sector erase expected good) | its status word and its write enable count |
| a copy of tb_top whose flash model wants 100 ns of chip select high, against the port's 64 ns | 169 errors at the model (chip select high too short), FAIL tb_top and the flash model check of check.py |

The planted step of run.sh reruns the two check.py plants on every CI run.

Not checked here: a reset in a read or an erase, a cut inside a byte, MISO stuck, a part
of another capacity and a status that never clears, which the unit bench covers, and a
clk_eth reset while the links carry symbols. A clk_eth reset comes from PLL A's lock alone,
so its first-cycle access goes in on the port's bus and not over UDP.

Power-up case
-------------

Verilator builds the bench with its default --x-initial unique, so every variable without
an initializer takes its start value when the run begins. +verilator+rand+reset+1 sets
them all to ones and +verilator+rand+reset+2 with +verilator+seed+N to random values, and
without either plusarg they start at zero, as in every other case. The powerup case runs
once for each entry of its starts list: all ones, seed 4 and seed 10. The links send idle
training groups only, the frame-sync input stays low and the host writes nothing. After
the ARP exchange the host reads every register block in bursts and compares each word with
its value after power-up:

| Registers | After power-up |
|---|---|
| 0x000000 to 0x000007 | identity, version, soft resets 0, status 0x00F (PLLs and links locked, no domain in reset), PHY reset bit 0, pulses 0 |
| 0x000011, 0x000013, 0x000014 | 0 |
| 0x000020 to 0x000022 | MAC address 0x0200 and 0x57525353, IPv4 address 192.168.1.50 |
| 0x000100 to 0x000103 | address, command and identification 0, status 0 apart from busy and recovering |
| 0x100000 to 0x100002 | stream disabled, lambda 98,304, merge timeout 500 |
| 0x100010 to 0x10001C | 0 |
| 0x200000, 0x200010, 0x200011, 0x200013 | 0 |
| receivers 0x00000 to 0x00006 | lock, taps 21 applied and targeted, G 16, scan status 0 |
| receivers 0x00010 to 0x00014, transmitters 0x00010 to 0x00013 | 0 |
| per-user word 0 of every user | 0x00000100 (disabled, sequence 0, warm-up 1) |
| per-user words 1 to 7 | 0 |
| 0x102000 + 4u + j, every user and j | 0 |

The host frame and response counters (0x000010, 0x000012), the MDIO words, 0x200012 and
the relock cycles carry no rule. The start values reach the
bench's own variables too. Those without an initializer are written before they are read,
and the b FIFO probe takes the projection's b_level only from the first clk_dp release on,
because it is undefined before.

Running
-------

```
tb/top/run.sh                      # CI set, three lanes after smoke, planted checks, coverage
tb/top/run.sh more                 # the longer cases, run by make release
tb/top/run.sh full                 # TONES=768, 2 users x 20 occasions, about 2.5 minutes
tb/top/run.sh skips                # any case by name
DUT=tb_standin tb/top/run.sh smoke # the bench against the stand-in
```

Products go to build/tbtop/ (or $BUILD/tbtop/). Each case folder holds the vectors, the
script with notes, the captured words, the responses, the testbench report, check.log
and check.json, whose probes entry has the smallest trailer lead, the low-water marks,
the pair run and the b FIFO mark. The planted step reruns check.py on the smoke and
faults runs with a fault planted in the expected data (a symbol word, trailer word R5, a
basis word, an extra expected frame, a counter, the latency limit, a FIFO depth, a
missing response) and fails unless every plant gives a new failure. On the lostfold run
it plants E_res one higher in every residual register candidate and a flipped bit in
trailer word R1 of the first symbol after the lost fold, and on the flash run a verified
byte and the golden erase expected good. The four-state step
runs once with an unknown bit planted among the outputs and must report it.
