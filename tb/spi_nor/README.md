# Serial NOR flash model

`spi_nor.v` is a behavioural JEDEC serial NOR part for the flash port's
benches. It takes chip select, SCK and MOSI at its own pins and drives MISO,
and it serves the seven commands of the port with 3-byte addresses in SPI
mode 0: 0x9F, 0x05, 0x06, 0x03, 0x02, 0x20 and 0xD8. Its figures are those
of the assumed part of the flash budget and the specification's timeouts.

## Behaviour

- MOSI is taken at the rising SCK and MISO changes after the falling SCK. It
  reads X from `output_hold_ns` (0) to `tco_ns` (8 ns) after the fall and is
  released when chip select rises.
- Write enable sets the latch only as a whole single byte. Program and
  erase clear it when write-in-progress ends.
- A program executes only if chip select rises on a byte boundary after at
  least one data byte, and an erase only after exactly its four bytes.
  Program data wraps within the page and only clears bits.
- Write-in-progress lasts `program_ns`, `sector_ns` or `block_ns`, which a
  bench scales to its tick. The memory changes when it ends.
- Identification bytes (`id_manufacturer`, `id_type`, `id_capacity`), the
  part size (`size_log2`), MISO stuck at 0 or 1 (`miso_stuck`) and a status
  that never clears (`status_stuck`) are settings that a bench changes by
  hierarchical reference.
- The memory holds only pages that differ from erased. `poke`, `peek`,
  `load` (a hex file of up to 4 KB), `erase_pages` and `clear` preload and
  inspect it.

## Protocol checks

Each of these prints `ERROR spi_nor` and adds to `errors`:

| Check | Figure |
|---|---|
| program or erase without write enable | |
| any command but 0x05 while write-in-progress | |
| unknown command | |
| SCK rising, or falling other than back to idle, while chip select is high | |
| chip select falling with SCK high | |
| chip select high between transfers | 50 ns |
| chip select setup to the first rising SCK, hold after the last | 5 ns |
| MOSI setup and hold at the rising SCK | 2 ns, 3 ns |
| X on chip select, or on SCK or MOSI while selected | |
| a transfer cut inside a byte, unless `cut_allowed` | |

A cut with `cut_allowed` set, a program or erase of the wrong length and a
command while `status_stuck` reads busy are notes (`notes`), because the
port may cut a transfer at a reset and serves identification while the
flash reads stuck. Counters of transfers, write enables, programs and
erases, and the range and time of the last one, are there for the benches.

## Self-test

`bash tb/spi_nor/run.sh` runs `tb_spi_nor.v`, which drives the model with a
task-level SPI master. Correct traffic must give no error: identification,
status, write enable, programs with the AND rule and the page wrap, reads
across a page and the end of the part, both erases, every setting, and a
read that turns X once the output time passes the sample. Then 14 faults
must each add exactly their own errors: program and both erases without
write enable, a read and a write enable while busy, an unknown command, a
SCK pulse with chip select high, 40 ns of chip select high, SCK 3 ns after
chip select, 1 ns of MOSI setup and of hold, 2 ns of chip select hold, chip
select falling with SCK high, and a program cut inside a byte. A cut erase
with cuts allowed, a program without data and an erase of five bytes must
give notes and no execution.

run.sh then removes 14 checks one at a time from copies of the model, and
the self-test must fail on each. All 14 failed on the model as committed.
