# Configuration flash port unit testbench

The bench drives flash_port over its register bus and connects its SPI pins
to the serial NOR model of tb/spi_nor, with the MCLK ball taken from the
USRMCLK model inside the port. Its checks come from the specification's
configuration flash update, the interface's flash port registers and the
timing note's configuration flash budget. They were written without reading
the port's RTL. The bench assumes only the port's parameters and ports and
one USRMCLK instance, whose name run.sh finds in the RTL.

Board delays sit between the port and the model as transport delays:
register to ball for chip select and MOSI (`+output_ps`, 2 ns unless given),
the board each way (`+board_ps`, 0.5 ns), the model's clock-to-output time
(`+tco_ps`, 8 ns) and the USRMCLK delay (`+usrmclk_delay_ps`, 5 ns). The
MISO path also carries the 1.0 ns from the ball to the port's input register
in its I/O cell, with its setup, so
that a simulator flop without setup sees the budget's margin. The model
reads MISO as X from SCK falling until its output is valid.

The bench runs at TICK_LOG2 = 6, so a tick is 64 cycles and every time of
the assumed part is scaled by 2^-10 (page program 0.68 us typical and 2.93
us at most, block erase 1.95 ms at most). Timeouts are then 768, 97,664 and
488,320 cycles.

```
bash tb/unit_flash/run.sh            # on rtl/flash_port.v, about 1 min on 4 cores
bash tb/unit_flash/run.sh standin    # on the stand-in port
bash tb/unit_flash/run.sh planted    # on the stand-in with each planted fault
```

Outputs go to `build/verif/unit_flash/MODE/CASE/sim.txt`. The run fails
when rtl/flash_port.v is missing, when the build fails and when any case
has another verdict than expected.

## Checks in every case

- SPI at the port's pins, sampled in every cycle: SCK low for two cycles and
  high for two in each bit from the edge where chip select fell, MOSI
  changing only where SCK falls, chip select rising exactly four cycles per
  bit after it fell and on a byte boundary, chip select high for at least 8
  cycles, polls of one command at most 72 cycles apart, no X on the pins and
  USRMCLK enabled.
- In reset, chip select high and SCK low from the second edge that sees it.
- The model's protocol checks at its own pins (tb/spi_nor/README.md). Any
  error it counts fails the case, and a cut inside a byte is allowed only
  from a reset to the end of the recovery that follows.
- Every access answered within 64 cycles with one bus_ready pulse and no
  pulse without an access. Address and data change after the answer.
- Every command's transfers: a write enable and then the program or erase
  with the aligned address, followed only by polls; exactly one transfer of
  the right length for an identification, a status or a read; nothing for a
  refused command, and no write enable at the model for any command but a
  program or erase that was taken.
- The cause, the done bit and the count after every command, and bits 15:11
  of the status always zero.

## Cases

| Case | Build | What it covers |
|---|---|---|
| registers | C = 2^24 | status 0x401 in the first cycle after reset, address and identification cleared, recovery not counted, status 2 at 0x104, 0x105, 0x10F, 0x140, 0x17F, 0x1C0 and 0x1FF, writes to 0x102 and 0x103 ignored, address and buffer read back with byte 4w in bits 31:24, operations 0 and 7 (cause 1), command read back, identification word, status command with the flash status byte, busy and done during a program |
| count | 2^24 | 65,538 commands, count modulo 65,536 after each |
| program, program23 | 2^24, 2^23 | pages programmed and read back at 0x000000 and 0x3FFF00, part pages ending at a page boundary, one byte at 0x3FFFFF, a second program only clearing bits, reads of the golden image and the jump page, the rest of the buffer kept by a short read, sector and block erase ranges from an unaligned address, time per page, the assumed maximum erase times |
| refusals, refusals23 | 2^24, 2^23 | every cause and its order: bad operation before stuck, stuck before not identified, not identified before region, region before page, and range beyond C for reads, each with no transfer and no write enable |
| busy | 2^24 | buffer writes while a program reads the buffer, command and address writes while busy, a buffer read while busy, a command write during the polls of an erase, a buffer write during a read, bits 8 and 9 kept until the next command |
| timeouts | 2^24 | status never clearing on a program, sector and block erase, stuck refusal, status command clearing stuck only with write-in-progress clear, recovery ending stuck, identification served while stuck, flash times at the assumed maximum and 80 cycles short of the timeout |
| reset_read | 2^24 | reset inside a byte and on a byte boundary of a read, with a status read, a command write and an address write in the first cycle after |
| reset_program | 2^24 | reset on the boundary after 1 and 100 data bytes (programmed), inside a data byte and after the address (not programmed), during the polls, with a buffer write in the first cycle after and a command during the recovery |
| reset_erase | 2^24 | reset after the last address byte (erased), inside the command (not erased), during the polls of a block erase at the assumed maximum time |
| miso0, miso1 | 2^24 | MISO stuck at 0 (identification 0x000000, cause 8, programs refused) and at 1 (recovery stuck after the block erase timeout, identification 0xFFFFFF, a program timing out) |
| capacity, capacity23 | 2^24, 2^23 | parts one size smaller and larger, manufacturer 0x00 and 0xFF, a failed identification clearing the flag |
| corner_late, corner_early, clock_12ns | 2^24 | a page written and read back with USRMCLK delays of 8, 2 and 12 ns at the budget's extremes of the other delays |
| clock_14ns | 2^24 | the same with 14 ns, past the 24 ns sample point, which must fail |

Timeouts are measured from chip select rising after the program or erase
(or from the first edge after a reset) to the end of the poll that ended the
command. They must lie within nominal and nominal plus one tick and two
polls. A recovery that ends must end within two polls (144 cycles) after the
model cleared write-in-progress.

The port's share of a page is the time from the edge that took the command
to the edge of the first status read that shows busy clear, less the
model's write-in-progress time. It is measured with the flash clearing at
six phases of the poll period, at the maximum time and at once, and must
stay within 8,520 cycles. The write enable must take 32 cycles and the page
program 8,320.

A program of 2 bytes at 0x3FFFFF touches the golden image but starts in the
primary region. The specification orders the region cause before the page
cause without saying whether the region is judged by the address or by the
range, so the bench accepts cause 4 or 5 there and prints which.

## Planted faults

`run.sh planted` runs every case on copies of the stand-in port, each with
one fault, and fails unless a case that passes on the stand-in fails.

| Fault | Cases that failed |
|---|---|
| program sent without a write enable | 15 of 19, registers and program among them |
| golden image not refused | refusals, refusals23 |
| page crossing not refused | refusals, refusals23 |
| read beyond the flash not refused | refusals, refusals23 |
| identification gate of capacity at least C | capacity, capacity23 |
| failed identification keeps the identified flag | refusals, capacity, refusals23, capacity23 |
| timeout one tick early | timeouts, miso1 |
| recovery and polls without a bound | refusals, timeouts, miso1, refusals23 |
| buffer written while busy | busy, reset_program |
| ignored command not shown | busy, reset_read, reset_program, reset_erase |
| chip select high for 7 cycles between transfers | 17 of 19 |
| recovery counted as a command | all 18 that must pass |
| reset leaves chip select as it was | reset_read, reset_program, reset_erase |
| stuck not cleared by a clear status | refusals, timeouts, miso1, refusals23 |
| sector erase address not aligned | program, program23 |

The stand-in passes all 19 cases (run.sh standin at 88773ec, 57 s on 4
cores), and every fault above was caught (run.sh planted at 88773ec, 837 s).

## Not checked

- Traffic on both links during an update, which needs the top level.
- That the three outputs leave registers, and the port's logic budget and
  its timing out of context.
- The buffer's contents after a reset, and a buffer word read during a read
  command, which the specification leaves open.
- Bits 31:24 of 0x000103 in the first cycle after a reset. The interface
  clears "the identification word", and the bench checks bits 23:0 only.
