# Release runs

`make release` runs `tools/release.sh` from a clean clone: synthesis of the
clone's HEAD, seeds 1 to 4 side by side with their timing, hold, crossing
and placement reports (`syn/flow.sh seeds`), the bitstream of the committed
seed (SEED in the Makefile, seed 2 since release 1.4), the CI top-level cases with the
four-state run, the planted checker faults and line coverage
(`tb/top/run.sh ci`), the other top-level cases (`tb/top/run.sh more`), the
768-tone run (`tb/top/run.sh full`) and the smoke case on the synthesized
netlist (`tb/netlist/run.sh`). `tools/release_summary.py` then writes
`summary.md` and fails the run when any part failed, could not run or left
a report section missing, when the committed seed or every other seed
misses a clock, hold or crossing bound, or when a seed did not route to the
end. The commands were

```
git clone <repository> release && cd release && make release
```

on this machine (15 cores), with yosys 0.69, nextpnr-ecp5 0.11.1,
Verilator 5.046 and Icarus 13.0.

## Attempts

| Commit | Result | Cause and fix |
|---|---|---|
| 172ed9e | stopped after the netlist smoke case failed | `tb/netlist/fifo_probes.py` did not read instance lines of kept modules with escaped names, so the FIFO resets, now driven by `reset_chain` copies, had no driver. Fixed in 67a32a4. The simulation sets had passed, and place and route was stopped. |
| 67a32a4 | release 1.0, passed in 38 min 33 s: seeds 2, 3 and 4 meet every clock, hold and crossing, seed 1 misses clk_dp (111.6 MHz), every simulation set passes, coverage 94.4%, the bitstream of seed 3 packs | |
| 51848f9 | release 1.1, passed in 48 min 2 s: seeds 1 and 3 meet every clock, hold and crossing, seeds 2 and 4 miss clk_dp (122.4 and 122.3 MHz), every simulation set passes with every trailer word, coverage 95.6%, the bitstream of seed 3 packs (1,422,895 bytes) | |
| f018f4f | stopped after about 10 minutes, during place and route | Synthesis gave 29,352 LUT4 and 5,577 CCU2C. With the LUT RAM and write-port counts of run 13 that is 47,052 LUT4s by nextpnr's rule, over the requirements' 47,000 (worked out, as nextpnr had not reported yet). The covariance store-merge split of e9b1614 cost 202 of them and only moved an out-of-context miss, so 027a936 takes it back. |
| 027a936 | release 1.2, passed in 1 h 11 min 39 s: all four seeds meet every clock, hold and crossing, every simulation set passes with the skewed link model and the eye-scan case, coverage 95.9%, the netlist smoke case passes, the bitstream of seed 3 packs (1,438,613 bytes) | |
| 35841b8 | stopped after place and route, in the 768-tone run | Every seed missed clk_eth (102.6, 99.1, 97.0 and 99.7 MHz), on the enables of the flash port's I/O registers: six LUTs in the engine, then 5.6 ns of routing to the bank 8 balls (`flash.mosi_update (67,24) -> (11,95)` on seed 2). Every other clock met, with clk_dp at 145.8 MHz or more, and the CI top-level cases, the other cases and coverage (95.9%) had passed. 15a279d launches the pins from fabric flops, so the long route starts at a register. |
| fcc78c2 | release 1.3, passed in 2 h 16 min 10 s: all four seeds meet every clock, hold and crossing, every simulation set passes with the flash case, coverage 95.9%, the netlist smoke case passes, the bitstream of seed 3 packs (1,454,984 bytes), and the flash image and its check pass, with the host script writing the same primary bytes into the flash port model | The run shared the machine with two CI runs for most of its place and route (load average 25 to 45), so its time shows the load. |
| 49ce957 | release 1.4, passed in 50 min: all four seeds meet every clock, hold and crossing under the stricter level rule, every simulation set passes with the powerup case (three starts) and the reinitialization and ABT checks of the faults case, coverage 95.9%, the netlist smoke case passes, the bitstream of the committed seed 2 packs (1,450,320 bytes), and the flash image and its check pass | The run shared the machine with a CI run of the same commit for its first 17 minutes (load average up to 28). The summary lists all 17 CI case runs, the three powerup starts included. |

The summaries are beside this file, copied from the build folder
unchanged except for the clone's path: `summary.md` for release 1.4, `summary-1.3.md` for release 1.3, `summary-1.2.md` for release 1.2, `summary-1.1.md` for release 1.1
and `summary-1.0.md` for release 1.0. The release 1.2 run shared the
machine with a CI run of the same commit, the planted-fault run and
`make ooc` (runs/ooc), so its wall time is longer than the parts need
alone, and seed 3 took 43 minutes (runs/pnr-full, run 14). The release 1.1 run started while run 11 (runs/pnr-full) was still
routing on the same machine, and its place and route figures repeat run
11's exactly.
