# Ethernet port out of context

We time `eth_port` alone at 167 MHz, a third above clk_eth, with `runs/eth-ooc/run.sh`. It synthesizes the unit with `synth_ecp5 -nowidelut` and places and routes seeds 1 to 4, two side by side, one core each:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 167 --seed <1..4> --json eth_port.json --report report<seed>.json
```

Every clock of the unit is held to 167 MHz, the five destination clocks of the register crossings included, although those run at 90 to 125 MHz.

## Flip-flops and the UDP checksum

The unit RTL at d297fe1 is the same as at 320eae8, and the "before" column comes from it. The "after" column is commit 060a921, which adds the UDP checksum check, the soft reset pulse register and its counter, and the flip-flop cuts below. Flip-flops are counted in the yosys netlist (`TRELLIS_FF` with a driven LSR or CE pin), which nextpnr reports unchanged.

| Figure | d297fe1 | 060a921 |
|---|---|---|
| TRELLIS_FF | 3,129 | 2,716 |
| with LSR (reset or synchronous set) | 759 | 796 |
| with CE | 2,186 | 1,931 |
| LUT4 + CCU2C (yosys) | 2,368 + 416 | 2,447 + 441 |
| TRELLIS_COMB (nextpnr) | 3,478 | 3,615 |
| DP16KD | 4 | 4 |

| clk_eth, seed | d297fe1 | 060a921 |
|---|---|---|
| 1 | 179.5 MHz | 181.7 MHz |
| 2 | 174.8 MHz | 179.6 MHz |
| 3 | 171.6 MHz | 180.0 MHz |
| 4 | 153.6 MHz (fail) | 185.4 MHz |

clk_rgmii_rx reaches 212.4 to 218.9 MHz after the change (192.3 to 220.0 before), and the destination clocks stay above 248 MHz.

Where the flip-flops went, by source file:

| Part | d297fe1 | 060a921 | Change |
|---|---|---|---|
| reg_xing (5 crossings) | 260 | 25 | answer read from the handshake's result register, timer shared in the master |
| reg_master | 100 | 60 | the engine's held request passed through without a copy, one 12-bit timer |
| memory collision logic | 146 | 0 | request and response memories marked `no_rw_check`, because the parser and the engine never access one memory at once |
| eth_tx_frame | 279 | 194 | one header byte register per group of eight instead of two, a serial IP header checksum |
| eth_mdio | 97 | 65 | preamble counted instead of shifted |
| eth_rx_parse | 474 | 527 | UDP checksum added (sum, length count, fold), request word written from the byte shift register |
| eth_regs | 342 | 414 | five pulse timers, counter 0x000014, MDIO command kept only in its fields |
| cdc_handshake, cdc_sync, cdc_unit_reset, cdc_fifo | 896 | 896 | not changed here |
| eth_host, eth_mac_rx, eth_mac_tx | 535 | 535 | not changed here |

The rise in LSR flip-flops comes from new control state: the pulse timers (50), counter 0x000014 (32), the synchronous start value of the UDP sum (17) and the shared timer's restart (12). The design reset stays on control state, register contents, counters and the memories' write enables, and the transmit and receive data bytes in `eth_mac_tx` and `rgmii_phy` lost theirs. The largest LSR group is that reset on the addresses and counters of `eth_regs` (353 flip-flops on one net). The next ones are not the design reset but synchronous start values that yosys maps to LSR: the two CRC registers (32 and 30) and the IP and UDP sums (37).

Seed 4 failed at d297fe1 in `cdc_fifo`, on the read side's fetch enable:

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo.rd_binary_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  5.11 Source rx_fifo.rd_fetch_LUT4_Z.F
Info:      setup  0.26  6.51 Source rx_fifo.storage.0.1.CEB
ERROR: Max frequency for clock      'clk_eth': 153.61 MHz (FAIL at 167.00 MHz)
```

The path runs from the read pointer through the level subtraction and its zero test into the RAM enable. The parser's read request now leaves out the FIFO's own empty and hold terms, which the FIFO applies again. In intermediate netlists of this change the same path still limited seed 2 to 163.4 MHz and seed 4 to 153.9 MHz, so it passes at 060a921 by placement and remains a risk. A zero test on the pointers themselves (equality instead of a subtraction) inside `cdc_fifo` would take the carry chain off this path, but that file is not changed here.

The first version of the checksum failed seed 3 at 166.1 MHz in the parser's byte decode:

```
Info:   clk-to-q  0.40  0.40 Source parse.offset_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.02 Source parse.expected_TRELLIS_FF_Q_7.DI
ERROR: Max frequency for clock      'clk_eth': 166.06 MHz (FAIL at 167.00 MHz)
```

The expected byte of the address checks was a 64-way case on the byte offset with a constant default, which yosys built as a mux tree plus a synchronous reset. It is now picked by offset bits 5:3 among three short selections (local MAC by bits 2:0, ARP constants by bits 2:0, local IP by bits 1:0), because only offsets 0 to 5, 14 to 21, 30 to 33 and 38 to 41 are compared. The same path now ends at 5.56 ns on seed 3.

## Earlier record

The first run of the unit (123.0 MHz on clk_eth and 123.3 MHz on clk_rgmii_rx, seed 1) failed on three kinds of path in our own logic, which were fixed before d297fe1:

- Block RAM read data. Without its output register a DP16KD delivers data 4.26 ns after the clock. The stored response and the FIFO head now go straight into a register, and the transmit MAC fetches three bytes ahead.
- Wide multiplexers. The 54-byte header selection is two registered 8:1 stages.
- Compares in front of state. Length checks, byte counts, the crossing timeout, the parser's offset ranges and the global register decode are registered a cycle ahead, replaced by down-counters or decoded into flags.

The crossing FIFO's Gray decode has since been registered in `cdc_fifo` itself (be4c3b7).

## Not checked here

- hold timing;
- the routed delays of the crossing paths against the destination periods;
- the unit inside the full image.
