# Receive eye scan unit testbench

The bench drives one receiver (link_rx behind link_rx_fifo, with lvds_rx_phy
and the DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF models of tb/prims) from a
forwarded 240 MHz clock and four data pairs, bit by bit. Its checks come from
the specification's receive eye scan and the interface's receiver registers,
lock and concurrent access, and were written without reading the scan RTL.

`tb_unit_rx.v` plays a command script. The word source sends training groups
back to back and a full incoming symbol frame (24,776 words, 48 blocks, good
CRC) in place of a group when the script asks. Each pair leaves its bits a
skew after the clock edge, in whole bits plus a fraction of a UI (2,083 ps).
A pair can also carry random bits everywhere, or only while its tap lies in a
chosen set (a bench-made eye). The DELAYF tap size and the edge window come
from the link models (`+delayf_tap_ps`, `+edge_window_ps`, `+edge_seed`).
The bench follows every pair's tap from the LOADN, MOVE and DIRECTION pins and
logs each step, each register access, lock changes and the FIFO entries.

`scan_cases.py` writes the scripts and checks the logs. Its eye model puts a
data change at every tap t where (skew + t x tap size) is a whole number of
UIs. A tap passes if the sample lies at least half the window from every
change and fails if it lies closer, and a tap within 2 ps of that edge may go
either way. The specification's centre rule is coded once, from its text, and
applied to the bench's map and to the map the receiver reports.

```
make unit-unit_rx                    # CI set
BUILD=build bash tb/unit_rx/run.sh all   # CI set and the extra tap sizes and seeds
```

Outputs go to `build/verif/unit_rx/cases-SET/CASE/` (script, log, checks,
figures).
