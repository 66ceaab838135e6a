Model
=====

The model is the reference for every output word of the image. The integer
arithmetic lives in wrasse/fixed.py, and wrasse/chain.py sequences it per
user port as the RTL does. A floating-point chain runs beside it for the NMSE
experiment.

| File | Contents |
|---|---|
| wrasse/fixed.py | integer arithmetic, LAMBDA, ITERATIONS, WARMUP, INITIAL_BASIS |
| wrasse/chain.py | bit-exact chain of all 64 user ports |
| wrasse/floatref.py | floating-point reference of the same chain |
| wrasse/channel.py | rank-4 synthetic channels and 16-bit received samples |
| wrasse/link.py | link words, symbol and basis frames, CRC-32, parser |
| wrasse/host.py | host request frames (ARP, UDP register access), response parser, eye-scan requests, result decoding and centre rule |
| experiment.py | NMSE per occasion of LS, fixed and float projection, residual energy against float |
| vectors.py | stimulus and expected frames for the top-level testbench |
| plant_tests.py | one planted fault per unit test, each must be caught |
| orthonormality.py | orthonormality of update() by covariance rank |

Commands
--------

Every command is run from the repository root.

| Command | Time | Result |
|---|---|---|
| `python3 -m pytest -q model/tests` | 10 s | 82 pass |
| `python3 model/plant_tests.py --work build/model/plant` | 110 s | 88 of 88 planted faults caught |
| `python3 model/experiment.py --out build/model/experiment` | 11 s | 64 users, 40 occasions, exits 1 on a missed target |
| `python3 model/experiment.py --sweep` | 1 min | parameter tables |
| `python3 model/experiment.py --residual` | 31 s | residual energy against float at 0 to 30 dB SNR, exits 1 on a missed target |
| `python3 model/orthonormality.py` | 10 s | departure from orthonormality by rank |
| `python3 model/vectors.py --tones 64 --standard-faults --out build/model/vectors` | 1 s | testbench vectors |

The runs and the choice of the chain parameters are recorded in
runs/model-experiment/, runs/model-tests/ and runs/model-orthonormality/.

Chain
-----

We sequence a symbol of user u as follows:

- The output is the LS estimate, flagged in H0 bit 8, while the accepted
  occasions of u are below its warm-up count. Otherwise it is the projection
  on the basis committed before the symbol's header.
- H2 of the outgoing symbol frame is the number of occasions accepted before
  this symbol, saturating at 65,535.
- Only an accepted symbol is folded. The update then runs ITERATIONS passes
  from the committed basis, and the result is committed before the next
  symbol of any user. A dropped symbol changes no state.
- The basis frame carries H1 of the folded symbol and H2 equal to the number of
  bases committed for u since it was initialized, this one included.
- A new or reinitialized user starts from R = 0, exponent 0, INITIAL_BASIS,
  and zero accepted occasions and updates.

Chain.symbol takes the update outcome of each accepted symbol: update,
skip, abandon or lost, as the specification defines them. A skipped or
abandoned update leaves the fold in place and the basis as it was, and a
lost fold leaves the user to restart at its next symbol. The vector writer
takes the outcomes per symbol with `--skip K:USER`, `--abandon K:USER` and
`--lost K:USER` (K is the symbol index) and a power step with
`--power-step USER:OCCASION:DB`, and writes the expected global and per-user
counters into scenario.json.

Residual energy
---------------

Every symbol result carries E_h, the exact sum of h_re^2 + h_im^2 over all
tones and antennas, and E_res = max(0, E_h - 4 E_c), where E_c is the sum of
c_re^2 + c_im^2 over the tones and the four coefficients that project() uses
(fixed.coefficients). The factor 4 is there because q is in Q2.16 and c is
shifted by 17, so c counts 2 LSB of h. A symbol in warm-up has no c, so its
E_res equals E_h. E_h stays below 2^46 at full scale and E_c below 2^47 even
with every c saturated, and the model asserts both.

Outgoing symbol frames carry the two figures in R0 to R7 between the last
block and the CRC, which covers them:

| Word | Content |
|---|---|
| R0, R1, R2 | E_h bits 47:32, 31:16, 15:0 |
| R3 | zero |
| R4, R5, R6 | E_res bits 47:32, 31:16, 15:0 |
| R7 | zero |

link.symbol_frame() writes them when it is given `trailer=(energy, residual)`,
and parse_frames() reads them with `trailer=True`. Without these arguments
both keep the incoming format. link.abort() with `trailer=True` pads a frame
cut in or after its last block through the trailer slot, so ABT always takes
the CRC position. Given `tones`, the parser also refuses ABT straight after
the last block, because the transmitter pads the slot first.

Vectors
-------

vectors.py sounds the given user ports in turn, one symbol every `--spacing`
link cycles, and writes the following files into the `--out` folder. Every
.hex file holds one word a line in hex, 16-bit words for the links and bytes
for the host frames.

| File | Contents |
|---|---|
| link_a_in.hex, link_b_in.hex | incoming words, one a link cycle, from the first idle group |
| link_a_symbols.hex, link_b_symbols.hex | expected outgoing symbol frames, back to back |
| link_a_bases.hex, link_b_bases.hex | expected outgoing basis frames, back to back |
| host_frames.hex | ARP request, then writes of lambda, the sequence table, the user configs and the stream enable |
| scenario.json | settings, every symbol's outcome and SOF positions, the offset and length of every expected frame and host frame |

Symbol and basis frames are in separate lists, because their order on a link
depends on timing. The testbench may send idle groups for as long as it needs
before the first word of an incoming stream. Host frames run from the
destination address to the FCS, without preamble.

Faults are named by the symbol index k (0 for the first symbol sent) and link
(a or b), and each option can be repeated:

| Option | Fault | Outcome |
|---|---|---|
| `--bit-error K:LINK:TONE:ANTENNA:BIT` | one bit of an I sample flipped after the CRC is computed | aborted |
| `--crc-error K:LINK` | C1 bit 0 flipped | aborted |
| `--abort K:LINK:BLOCK` | block padded and ABT in place of that block's training group | aborted |
| `--missing K:LINK` | the half is not sent | none |
| `--early K:LINK[:SPACING]` | SOF SPACING cycles after the previous accepted SOF of that link, by default 29,985 to 29,988, below the receiver's 29,990 | none below 29,990, else accepted |
| `--lock-loss K:LINK:PAIR:WORD:LENGTH` | random nibbles on one pair from WORD after SOF for LENGTH words | dropped |
| `--reinit K:USER` | host write of config bit 31 before symbol k | restarts the user |

`--standard-faults` adds one fault of each kind to a run of at least 16
symbols. An aborted symbol still has its full expected frame in the list, and
the testbench compares its first `defined` words, up to the point where the
transmitter pads and sends ABT. A dropped symbol is either aborted in that way
or has no outgoing frame. After an ABT the idle groups restart, so a later SOF
on that link can move up to 3 words later than the regular grid.
