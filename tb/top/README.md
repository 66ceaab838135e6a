Top-level testbench
===================

The testbench drives wrasse_top only at its pins and checks only what leaves them, plus
the FIFO fill levels and reset-release timing that it reads through hierarchical
references. The ECP5 primitives come from tb/prims, and the expected data come from the
bit-exact model through model/vectors.py.

Bench
-----

| File | Contents |
|---|---|
| tb_top.v | clocks, DUT, RGMII PHY model, script interpreter, four-state check |
| tb_link_driver.v | one incoming link at 480 Mb/s on its own drifting forwarded clock |
| tb_link_monitor.v | one outgoing link deserialized at the pins, every word written with its time |
| tb_reset_probe.v, reset_probes.vh | cycles from each domain's reset release to its first register access and stream transfer |
| fifo_probes.py | writes the include that tracks the high-water mark of every cdc_fifo below the DUT |
| prepare.py | vectors, host frames, script and expectations of one case |
| check.py | frame, latency, response, counter and FIFO checks of one run |
| coverage.py | line coverage of rtl/ per file from Verilator's coverage.dat |
| tb_standin.v | stand-in DUT that replays the expected frames, for checking the bench alone |
| run.sh | builds, runs and checks the cases |

The incoming links send training groups from time zero, so the receivers lock while the
host loads the unit. The word files start when the script reaches its start step. Each
link clock comes from a phase accumulator in units of 1e-6 ps, so the mean frequency is
exact although every edge falls on a 1 ps step. Link A starts at +80 ppm and drifts by
+20 ppm over the first millisecond, link B runs at -70 ppm. Data change on the clock
edges, as the front end sends them, and the receiver's DELAYF (21 taps after reset, 0.525 ns) moves
the sampling point into the bit.

The RGMII model waits for phy_reset_n, sends each host frame with preamble and SFD on a
125 MHz clock 31 ppm slow of the reference and 2 ns behind the data, and captures every
response on rgmii_txc. The testbench checks the FCS, the sequence number and the status
of each response as it arrives, and check.py parses them again with model/wrasse/host.py.

The outgoing monitors sample each bit 1 ns after its clock edge and find the word phase
from two training groups in a row on all four pairs. After a transmitter reset the phase
is searched again and a realign line is written.

Short cases and spacing
-----------------------

The vector writer spaces frame starts 30,000 link cycles apart. For the CI cases
(TONES=64) prepare.py cuts 14,000 idle words in front of every SOF, so frames start
16,000 cycles (133 us) apart, and the DUT is built with MIN_SPACING = 29,990 - 14,000 =
15,990. The update takes about 6,500 clk_upd cycles (72 us), so every basis is still
committed before the next symbol. A cut is refused unless the words removed are idle on
both links. An early frame of the vector writer (29,988 cycles) becomes 15,988 cycles and
is still dropped. The full-size case keeps the 30,000-cycle spacing and MIN_SPACING.

Checks
------

| Check | Fails on |
|---|---|
| symbol frames | any word different from link_{a,b}_symbols.hex, a missing or extra frame, a wrong end (EOF, ABT or cut) |
| basis frames | any word different from link_{a,b}_bases.hex, a missing or extra frame |
| latency | last projected sample at the pins more than 20 us after the last input sample of either link |
| host responses | bad FCS or checksum, wrong sequence number, status other than expected, no response within 200 us |
| counters | a register value other than the scenario's (see below) |
| FIFOs | a cdc_fifo whose level reaches its depth on either side |
| four-state | tx_*_clk, tx_*_data, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc or phy_reset_n X or Z after the power-up reset |

What the frame check accepts:

- A dropped symbol (lock loss or a reset of clk_dp, clk_rx_a or clk_rx_b in its frame) may
  have no outgoing frame. If it has one, the frame must end with ABT and match the
  expected words before the drop point and before the zero pad of the last block.
- An aborted symbol (CRC failure, bit error, ABT from the front end) must have a frame
  ending with ABT, with the same prefix rule. When the drop comes in the first two blocks
  the frame may be missing, because the transmitter may not have started it.
- Around a clk_tx reset, or a clk_dp reset after the symbol has passed the merge, the
  frame under way may be cut, with or without ABT. Its words before the cut must match.
  Words outside frames are reported and allowed in such a case.
- Basis frames queued when clk_dp or clk_tx is reset may be lost.
- A clk_dp reset during a fold leaves that user invalid, and the unit reinitializes it at
  its next symbol. The vector writer models this with --reinit at that symbol, and the
  testbench does not send the matching host write. The basis of the interrupted fold is
  not expected.
- A clk_upd reset with an update in flight abandons it. prepare.py runs the vector writer
  with a patched chain that keeps the fold and the previous basis for that symbol, so no
  basis frame is expected for it and later symbols of the user use the older basis.
- After a clk_dp reset the host writes lambda, the user configs and the stream enable
  again, because those registers return to their reset values. The sequence table is
  memory and is not reloaded.

Levels are sampled only while neither side of a FIFO is in reset or hold.

Counters are read at the end and compared with values derived from the scenario:
symbols accepted, dropped and unpaired, updates started and skipped, bases committed,
basis frames queued and dropped, each receiver's frames passed and aborted, CRC
failures, early frames, lock losses and relock time (at most 12,000 cycles, 100 us),
transmit underruns, and per user the accepted occasions since the last init, bases
committed, updates skipped and the valid bit. Counters of a domain that was reset in the
run are printed but not compared. In the lock case the relock time is also read after
each event.

Running
-------

```
tb/top/run.sh                      # CI set: smoke faults resets xcheck planted coverage
tb/top/run.sh lock clockloss power # the other short cases
tb/top/run.sh full                 # TONES=768, 2 users x 20 occasions, about 2.5 minutes
DUT=tb_standin tb/top/run.sh smoke # the bench against the stand-in
```

Products go to build/tbtop/ (or $BUILD/tbtop/). Each case folder holds the vectors, the
script with notes, the captured words, the responses, the testbench report, check.log
and check.json. The planted step reruns check.py on the smoke and faults runs with a
fault planted in the expected data (a symbol word, a basis word, an extra expected
frame, a counter, the latency limit, a FIFO depth, a missing response) and fails unless
every plant gives a new failure. The four-state step runs once with an unknown bit
planted among the outputs and must report it.
