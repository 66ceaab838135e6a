# Link receive and transmit out of context

We time link_rx and link_tx alone at 160 MHz, a third above the 120 MHz of clk_rx and clk_tx, with `bash runs/link-ooc/run.sh [SEED...]`. The same script also places the two wrappers that own the FIFOs, link_rx_fifo and link_tx_fifo, with the link clock at 160 MHz and clk_dp at 167 MHz. It synthesizes once, places the given seeds side by side (1 to 4 by default, one nextpnr a seed) and writes to build/link/ooc/, with yosys's cell counts in UNIT-stat.txt and the place and route of each seed in seed-SEED/. rtl/link_rx.v holds the receiver and its eye scan. For each unit it runs:

```
yosys -p "read_verilog rtl/link_rx.v rtl/crc32_d16.v; synth_ecp5 -nowidelut -top link_rx -json link_rx.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 160 --seed SEED --json link_rx.json
```

The wrappers take `--pre-pack` with a two-line script of `ctx.addClock` calls in place of `--freq`. The script exits non-zero if any unit misses its clock.

## Results

Receive, seeds 1 and 2, with cdc_fifo as of the commit that registers its Gray decode:

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | Link clock Fmax, seed 1 / 2 (MHz) | clk_dp Fmax, seed 1 / 2 (MHz) |
|---|---|---|---|---|---|
| link_rx | 1,299 | 703 | 0 | 199.8 / 202.3 | |
| link_rx_fifo | 1,476 | 832 | 2 | 203.3 / 168.9 | 182.1 / 175.1 |

Transmit at commit 4723b16, seeds 1 to 4 (routed figures):

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | clk_tx Fmax, seeds 1 / 2 / 3 / 4 (MHz) | clk_dp Fmax, seeds 1 / 2 / 3 / 4 (MHz) |
|---|---|---|---|---|---|
| link_tx | 944 | 394 | 0 | 211.8 / 214.6 / 206.7 / 221.0 | |
| link_tx_fifo | 1,392 | 887 | 3 | 179.4 / 178.5 / 179.1 / 179.1 | 203.5 / 198.2 / 199.0 / 187.8 |

link_tx_fifo also uses one TRELLIS_RAMW for the 16-entry close queue. Per link, the plan allows 1,800 LUTs and 2 EBR for receive and 1,200 LUTs and 3 EBR for transmit. Receive is inside its estimate and transmit is 16% over it (1,392 TRELLIS_COMB), counting carry cells and the three crossings.

## Timing closure

Both units started at about 149 MHz. Every step below added registers or moved a decision a cycle earlier, and the link testbench (tb/link/run.sh) was rerun after each one.

| Step | Worst path after the step | link_rx (MHz) | link_tx (MHz) |
|---|---|---|---|
| First routed version | link_rx: group check through lock loss into a counter enable. link_tx: 10-bit position compare and the C0 CRC step in the word mux | 147.4 | 149.2 |
| Counter events registered. C0 and C1 put in at a new output register | link_rx: FIFO level adder and compare into the write enable | 158.7 | 173.0 |
| FIFO room as bit tests on the level | link_tx, once link_fetch and the start flags were added: frame source mux through the close queue pop | 172.0 | 149.4 |
| Entry strobes, frame end and start decisions set a cycle ahead in link_tx | link_rx: 10-bit position compares in the frame state | 174.5 | 175.6 |
| Position flags in link_rx, training slot flag in link_tx | link_rx: hunt spacing compare into the frame state | 181.3 | 189.2 |
| Hunt spacing flags, FIFO level registered before the room test | link_rx: frame state into the FIFO write enable (5.00 ns). link_tx: position compare into the state register (5.48 ns) | 199.8 | 182.4 |

The figures are from seed 1. Routing takes 0.5 to 1.0 ns per logic level, and the figures move by about 10 MHz from one run to the next.

## Transmit at d297fe1 and 4723b16

At d297fe1 the transmit wrapper missed 160 MHz on every seed, although the
table above it showed 171.5 and 176.9 MHz from an earlier commit. The worst
path ran from the fetch's entry count through the transmitter's frame
decisions into its pop, and from the pop into the clock enable of the
fetch's second register (seed 1, 6.49 ns):

```
clk-to-q  0.40  0.40 sample_fetch.count_TRELLIS_FF_Q_1.Q
logic     0.18  3.82 basis_fetch.pop_LUT4_Z.F
setup     0.00  6.49 basis_fetch.second_TRELLIS_FF_Q_32.CE
```

Three changes took the pops off these paths:

- The fetch loads its second register on every refill, and the head
  register selects between it and the FIFO on the pop, so the pop drives
  only the head's enable.
- The transmitter forms each FIFO's pop from that FIFO's own head and the
  take flags, which are set a cycle ahead, instead of from the source mux
  and the cut decision.
- The start-threshold compares are registered for zero, one and two pops,
  and the registered pops of the last two cycles pick one, so no pop reaches
  a compare input.

The first change alone (commit 140e381) gave 168.7, 173.9, 160.8 and
157.9 MHz, and seed 4 still failed. With all three the worst path on seed 2
is the basis queue's block RAM output into the fetch register, 4.10 ns of
its 5.60 ns in the RAM's clock-to-output:

```
clk-to-q  4.10  4.10 bases.storage.0.0.DOA3
setup     0.00  5.60 basis_fetch.data_TRELLIS_FF_Q_3.DI
```

At the same time the reset came off the transmit datapath (fetch entries and
levels, header and sample holding, CRC, output data word and register read
data). The reset stays on control state, counters, the output word and
everything in front of a FIFO write. rst_tx reaches no RAM enable, because
the read side of cdc_fifo blocks on its registered hold and the fetch's
refill depends only on its count. The flop counts below are taken from the
synthesized netlists, counting a flop as reset when its LSR input comes
from rst_tx or rst_dp through at most three LUTs. The rest of the LSR
inputs in use are functional clears and sets (pointer clears of a unit
reset, CRC preset, cleared header and read data).

| Figure | d297fe1 | 4723b16 |
|---|---|---|
| link_tx TRELLIS_FF, with reset | 372, 372 | 394, 218 |
| link_tx_fifo TRELLIS_FF, with reset | 860, 566 | 887, 260 |
| link_tx_fifo TRELLIS_FF with any LSR | 667 | 465 |
| link_tx_fifo TRELLIS_COMB | 1,317 | 1,392 |
| link_tx clk_tx, seeds 1 / 2 / 3 / 4 (MHz) | 180.7 / 185.2 / 195.2 / 196.8 | 211.8 / 214.6 / 206.7 / 221.0 |
| link_tx_fifo clk_tx, seeds 1 / 2 / 3 / 4 (MHz) | 154.0 / 154.4 / 151.3 / 148.4 | 179.4 / 178.5 / 179.1 / 179.1 |
| link_tx_fifo clk_dp, seeds 1 / 2 / 3 / 4 (MHz) | 204.3 / 209.3 / 218.7 / 223.0 | 203.5 / 198.2 / 199.0 / 187.8 |

The flops added since d297fe1 are the symbol and basis cut state of the
write side, the quiet-time counter after a clk_tx reset and the threshold
compares. The transmit figures were made with the yosys and nextpnr
commands of run.sh, for link_tx and link_tx_fifo only, on an archive of
each commit.

## The wrappers

Before the crossing modules registered their Gray decode, every wrapper path that missed its clock ran inside cdc_fifo, from a synchronized pointer through the decode and the level subtraction to the EBR address or clock enable:

```
clk-to-q  0.40  0.40 samples.sync_wr_gray.sync
setup     0.26  7.70 samples.storage.0.0.CEB
```

The wrappers then reached 130 to 153 MHz. With the decode registered they pass on both seeds, and the worst wrapper path is our own again (link_tx_fifo, 5.83 ns from the fetch count to the second fetch register). Two changes on our side had already taken our logic off the crossing paths:

- link_rx registers the FIFO level as it comes and compares it a cycle later, adding back the writes of the last three cycles, so room is never overstated.
- link_fetch keeps two entries after each transmit FIFO, so the transmitter reads flops rather than the EBR output register (4.26 ns clock-to-out), and the refill does not wait on the transmitter's pop.

## Input delay control and datapath resets

At affd389 the receiver steps the DELAYF of each pair from its own register (doc/interface.rst), which adds a target, an applied tap, a 3-bit hold counter, MOVE and DIRECTION per pair, 76 flops in all. In the same change we took the domain reset off the receiver's datapath registers: the bit histories and pattern flags of the four pairs, the aligned word and its decoded flags, the candidate alignment, the header words, the CRC, the first half of a sample and the read data. The FIFO write data keeps its reset, because it feeds the FIFO memory.

Final netlists, `link_rx` and `link_rx_fifo`, with the same commands as above. FF with LSR counts every flop whose LSR pin is used, so it also holds flops whose constant loads yosys maps to LSR (the read-data default and the CRC preset).

| Unit | RTL | Link clock Fmax, seed 1 / 2 (MHz) | clk_dp Fmax, seed 1 / 2 (MHz) | TRELLIS_FF | FF with LSR | LUT4 | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|---|
| link_rx | d297fe1 | 199.84 / 184.20 | | 703 | 696 | 1,021 | 118 | 0 |
| link_rx | affd389 | 192.38 / 186.95 | | 772 | 508 | 1,121 | 162 | 0 |
| link_rx_fifo | d297fe1 | 183.89 / 198.85 | 174.25 / 179.05 | 832 | 747 | 1,120 | 148 | 2 |
| link_rx_fifo | affd389 | 181.72 / 191.46 | 181.88 / 177.94 | 901 | 559 | 1,178 | 192 | 2 |

Both still hold 160 MHz on clk_rx and 167 MHz on clk_dp. The worst receive paths after the change are our own frame decisions (seed 1, `link_rx` alone: frame state into the FIFO write data enable, 5.20 ns; `link_rx_fifo`: aligned word through the CRC step, 5.50 ns). The tap control is not on them.

In the same runs the transmit wrapper `link_tx_fifo` of d297fe1 missed 160 MHz on clk_tx (153.96 and 154.39 MHz on seeds 1 and 2). That is the transmit RTL before 4723b16, whose figures are in the transmit section above.

## Transmit with the symbol-frame trailer

Outgoing symbol frames now carry R0 to R7 between the last block and the CRC (commit 4d9878c). The transmitter has a trailer state, and a flag registered from the block count (`trailer_next`) lets the entry strobes of the last block and of the trailer be decided a cycle ahead from flops, as before. We reran the transmit half of run.sh on seeds 1 to 4 side by side, on an archive of the commit before the change (ca5b541) and of 4d9878c, both at 160 MHz on clk_tx and 167 MHz on clk_dp.

| Figure | ca5b541 | 4d9878c |
|---|---|---|
| link_tx TRELLIS_COMB / TRELLIS_FF | 944 / 394 | 893 / 395 |
| link_tx clk_tx, seeds 1 / 2 / 3 / 4 (MHz) | 211.8 / 214.6 / 206.7 / 221.0 | 218.8 / 196.8 / 199.6 / 207.6 |
| link_tx_fifo TRELLIS_COMB / TRELLIS_FF | 1,412 / 924 | 1,433 / 925 |
| link_tx_fifo clk_tx, seeds 1 / 2 / 3 / 4 (MHz) | 178.5 / 181.7 / 174.9 / 179.0 | 180.2 / 181.2 / 179.3 / 180.8 |
| link_tx_fifo clk_dp, seeds 1 / 2 / 3 / 4 (MHz) | 217.8 / 200.4 / 213.7 / 214.4 | 187.2 / 208.9 / 196.4 / 205.3 |

Every unit passes on every seed, and the lowest clk_tx figure (196.8 MHz, link_tx seed 2) keeps 23% above 160 MHz. The worst link_tx path is the same kind before and after, a position compare into the output word, and no pop strobe is on it (seed 2 of 4d9878c, 5.08 ns):

```
clk-to-q  0.40  0.40 Source position_TRELLIS_FF_Q_9.Q
setup     0.00  5.08 Source word_TRELLIS_FF_Q_5.DI
```

The clk_dp figures of the wrapper move with the seed although the change touches no clk_dp logic.

## Receiver with the eye scan

The eye scan and the held delays of the specification (Receive eye scan) sit in link_rx.v as a second module, link_rx_scan, so every file list that names the receiver builds them. Its budget is under 800 LUT4 equivalents (LUT4 plus two per CCU2C) and 1,200 flip-flops per receiver, with no block RAM and no multiplier. The pass maps and result words take 160 words of 4 bits in LUT RAM (10 TRELLIS_DPR16X4).

Growth by synthesis (yosys synth_ecp5 -nowidelut, as run.sh) against 51848f9, the scan at 56484c4:

| Unit | Figure | 51848f9 | 56484c4 | Growth |
|---|---|---|---|---|
| link_rx | LUT4 | 1,121 | 1,779 | 658 |
| link_rx | CCU2C | 162 | 201 | 39 |
| link_rx | LUT4 equivalents | 1,445 | 2,181 | 736 |
| link_rx | TRELLIS_FF | 772 | 1,170 | 398 |
| link_rx | TRELLIS_DPR16X4 | 0 | 10 | 10 |
| link_rx_fifo | LUT4 | 1,269 | 1,887 | 618 |
| link_rx_fifo | CCU2C | 186 | 228 | 42 |
| link_rx_fifo | LUT4 equivalents | 1,641 | 2,343 | 702 |
| link_rx_fifo | TRELLIS_FF | 901 | 1,299 | 398 |

Both growths are inside the budget, link_rx by 64 LUT4 equivalents. ABC maps forms of this receiver that differ only in wording to 1,726 to 1,943 LUT4 for link_rx (the forms we tried while closing it), and the same scan adds 658 LUT4 to link_rx but 618 to link_rx_fifo, which holds link_rx. We kept the form that maps smallest among those that meet timing, and a change to link_rx.v should be followed by this synthesis, because the margin can go with wording alone. The split by module (synth_ecp5 -noflatten) is steadier: link_rx_scan alone stayed between 555 and 564 LUT4 over the same forms. No DP16KD or MULT18X18D is added.

Place and route at 56484c4, seeds 1 to 4 side by side (routed figures, MHz):

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| link_rx | clk_rx | 185.56 | 186.43 | 175.44 | 192.79 |
| link_rx_fifo | clk_rx | 180.60 | 189.54 | 171.17 | 176.37 |
| link_rx_fifo | clk_dp | 197.55 | 223.31 | 205.63 | 209.42 |
| link_tx | clk_tx | 218.77 | 196.81 | 199.56 | 207.60 |
| link_tx_fifo | clk_tx | 180.18 | 181.16 | 179.34 | 180.77 |
| link_tx_fifo | clk_dp | 187.20 | 208.86 | 196.43 | 205.25 |

nextpnr counts 2,371 TRELLIS_COMB, 1,170 TRELLIS_FF and 10 TRELLIS_RAMW for link_rx. Every unit meets its clock on every seed, and the run took 1 min 57 s. The lowest receive figure keeps 7.0% above 160 MHz (link_rx_fifo seed 3, the receiver's spacing counter into itself, 5.84 ns, 4.37 ns of it routing). The scan's own paths are worst on link_rx seeds 1 and 2 (the centre pass's map word into the tap-0 clear of the chosen run) and on the wrapper's seed 4 (the edge check into disturbed). On the other seeds the receiver's frame position, CRC, spacing counter and read data are.

### Closure of the scan

The first complete scan (92d80c9) added 1,113 LUT4 equivalents. Keeping the result words in the pass-map RAM and reading them with the same walk, one chosen run in the centre tracker, a judge that ANDs only the four offsets that each cycle brings, and one goal mux in link_rx took it to 757 (95c09c6). That version missed 160 MHz on all four seeds (127.9, 132.8, 142.8 and 138.5 MHz for link_rx alone) on one path: the scan phase through the goal mux and the goal compare into delay_reached, and back into the phase enable and the step counters.

```
clk-to-q  0.40  0.40 scan.phase_TRELLIS_FF_Q_2.Q
setup     0.00  7.82 scan.phase_TRELLIS_FF_Q_2.CE
```

The goals and delay_reached are now registered, and the descent and the return ignore delay_reached for their first two cycles, which still show the old goals. The run width is compared a cycle ahead of the run's end, the map write port is registered, and the sum of the chosen run's ends is registered before the point is formed, so the centre pass ends 519 cycles after the down sweep (the specification allows 520). The receiver's own FIFO data enable (frame state through data_room into 36 enables, six LUT levels) then fell to 155 to 160 MHz on some seeds once placement changed. The FIFO data register now loads every cycle and only fifo_wr_en writes the FIFO, and the scan reaches data_room only through a registered copy of the room flags. The corrected one-transition rounding put the two point adders in front of the goal registers (130 to 142 MHz), so each goal is now loaded from the registered result word and all four share one 7-bit value from the scan. The last change (56484c4) takes bus_valid and bus_write inside the clocked processes and holds the stepping in the cycle of a scan request, for the receiver unit bench, and it moved no path.

| Figure | 95c09c6 | 56484c4 |
|---|---|---|
| link_rx LUT4 equivalents added | 757 | 736 |
| link_rx flip-flops added | 381 | 398 |
| link_rx clk_rx, seeds 1 / 2 / 3 / 4 (MHz) | 127.9 / 132.8 / 142.8 / 138.5 | 185.6 / 186.4 / 175.4 / 192.8 |

## Transmit cut decision

At release 1.2 (027a936) clk_dp was limited on every seed of the full
device by the transmit cut decision (runs/pnr-full, run 14). A transmit
FIFO's hold flag went through `tx_drop` in wrasse_top and five or six LUTs of
the other link's cut logic into its push and symbol flags, across the left
edge of the die:

```
seed 2  clk_dp  routing  1.87  2.27 Net link_a_tx.close_wr_hold (3,12) -> (3,45)
seed 2  clk_dp  routing  1.76  5.42 Net tx_drop (17,47) -> (6,31)
seed 2  clk_dp  setup    0.29  7.49 Source link_a_tx.symbol_open_TRELLIS_FF_Q.LSR
```

link_tx_fifo alone does not show this path, because its drop and clear
inputs are ports out of context. We therefore also place the pair of
tb/txfifo/txfifo_pair.v, two link_tx_fifo joined by the ORs of wrasse_top,
with the same nextpnr command as the wrappers above. On 5e71da8 the pair's
worst clk_dp path on seeds 1 and 2 ran from a hold flag into `symbol_open`
(seed 1, 5.45 ns, 5 LUT levels):

```
link_a_tx.samples.wr_unit.hold_TRELLIS_FF_Q.Q -> link_a_tx.symbol_open_TRELLIS_FF_Q.LSR
```

Since 8ba5b72 each link registers the OR of both links' flags (`refused`
and `cleared`, one pair per link, kept apart with a keep attribute because
synthesis merged the two pairs into one) and cuts on those registers. The
far link's flags now reach those two registers through at most two LUTs and
nothing else. The crowded flag and the holds act a cycle later, so the
refusal limit is 1,020 entries two cycles old instead of 1,021 one cycle old
(doc/spec.rst and doc/interface.rst, Cut symbols). tb/txfifo checks the new
rule on every offered word and the depth of the crossing paths on the
synthesized pair. The same depth check on the whole design synthesized by
`make synth` (TONES = 768) also gives 2 LUT levels each way:

```
python3 tb/txfifo/cross_depth.py build/syn/wrasse.json --top wrasse_top
PASS link_a_tx -> link_b_tx: 2 LUT levels at most (limit 2), link_a_tx.samples.wr_unit.hold_TRELLIS_FF_Q -> link_b_tx.refused_TRELLIS_FF_Q.DI
```

Both runs place seeds 1 to 4 side by side, on an archive of 5e71da8 and on
the RTL of 8ba5b72 (routed figures, MHz, and the worst clk_dp path's LUT
levels as tools/ooc.py counts them):

| Figure | 5e71da8 | 8ba5b72 |
|---|---|---|
| link_tx_fifo clk_dp, seeds 1 / 2 / 3 / 4 | 187.2 / 208.9 / 196.4 / 205.3 | 211.3 / 211.4 / 210.1 / 209.3 |
| link_tx_fifo worst clk_dp path, levels | 4 / 4 / 3 / 3 | 4 / 4 / 3 / 3 |
| link_tx_fifo clk_tx, seeds 1 / 2 / 3 / 4 | 180.2 / 181.2 / 179.3 / 180.8 | 180.8 / 179.4 / 181.3 / 176.1 |
| pair clk_dp, seeds 1 / 2 / 3 / 4 | 183.5 / 199.3 / 193.8 / 188.0 | 183.5 / 222.0 / 197.6 / 202.7 |
| pair worst clk_dp path, levels | 5 / 5 / 6 / 6 | 4 / 3 / 4 / 4 |
| LUT levels from one link's registers to the other's, at most | 5 | 2 |
| link_tx_fifo LUT4 / CCU2C / TRELLIS_FF (yosys) | 1,003 / 163 / 925 | 999 / 162 / 927 |

On 5e71da8 the pair's worst path on seeds 3 and 4 was the Gray decode of
the sample FIFO's read pointer. On 8ba5b72 no path from a hold or crowded
flag is the worst on any seed. The worst are the basis queue's level into
its own cut (`bases.rd_binary_at_wr` to `basis_open` CE, 4 levels, seeds 1,
3 and 4) and the sample level into `sample_crowded` (seed 2), both inside
one link. The identical 183.5 MHz of the pair's seed 1 is two different
paths.

The top-level txfull case cuts its symbol index 2 after word 2,223 on both
links at 5e71da8 and at 8ba5b72, with both sample FIFOs at a high-water mark
of 1,024, because the projection writes in bursts and both rules then
refuse the same word. Only a word that meets a settled level tells the two
rules apart (tb/txfifo case 4).

## Not checked

- The crossings are not constrained here. nextpnr reports 1.1 to 1.8 ns between the domains, and the bound against the destination period belongs to the full-chip check.
- Receive seeds 3 and 4 were not run before the eye scan. With it, every
  unit ran on seeds 1 to 4.
- The receive figures of the older sections were not rerun on the scan's
  commit, and no seed beyond 4 was run.
- These are out-of-context figures. Placement beside the rest of the design will lengthen routes, so the 14 to 26% margin of the two units alone is the figure to watch in the full build.
- The registered cut decision was not placed in the full device. The pair
  places both units close together, so it shows the LUT levels of the cut
  path but not the routing across the left edge. run.sh itself does not
  place the pair, and the pair and link_tx_fifo were placed with its
  commands run by hand.
