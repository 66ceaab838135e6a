Smoke case on the synthesized netlist
=====================================

We ran the smoke case of the top-level testbench on wrasse_top as `synth_ecp5 -nowidelut`
leaves it, with TONES=64, MIN_SPACING=15990 and PHY_RESET_CYCLES=1000, the values of the
RTL bench. The runs below were made from a clean clone at commit 4af001d with Yosys
0.69+post and Verilator 5.046. The commands were:

```
tb/netlist/run.sh
tb/netlist/run.sh plant
tb/top/run.sh smoke
```

The last one is the RTL run of the same case at the same commit, for comparison.

Netlist
-------

The netlist keeps the hierarchy of the kept instances (six cov_lane, eight proj_lane with
four proj_mult each, two proj_fork). Totals over the hierarchy:

| Cell | Count |
|---|---|
| TRELLIS_FF | 40,581 |
| LUT4 | 26,958 |
| CCU2C | 5,342 |
| TRELLIS_DPR16X4 | 972 |
| DP16KD | 131 |
| MULT18X18D | 75 |
| ODDRX2F, ODDRX1F | 10, 6 |
| IDDRX2F, IDDRX1F | 8, 5 |
| DELAYG | 8 |
| CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 3, 3, 1 |
| EHXPLLL, DCCA | 2, 1 |
| $_TBUF_ (mdio) | 1 |
| Total | 74,107 |

With -nowidelut there is no PFUMX or L6MUX21. The netlist file is 27 MB.

Results
-------

| Step | Wall clock |
|---|---|
| Synthesis | 145 s |
| Verilator build | 309 s |
| Simulation of 1.119 ms | 123 s (9.1 us of simulated time per second) |
| run.sh in all | 9 min 43 s |
| run.sh plant (netlist reused, own build) | 7 min 45 s |
| RTL smoke run, for comparison | 18 s |

The smoke case passes on the netlist. Both links carry 6 symbol frames and 6 basis frames
that match the model word for word, latency is 3.015 to 4.821 us, every host response is
good and every compared counter holds its expected value. No FIFO reaches its depth (the
transmit sample FIFOs peak at 135 of 1,024).

The netlist run and the RTL run of the same commit gave identical files for both outgoing
links (every word with its time in ps), for the input sample times and for the host
responses, and the same nine FIFO high-water marks.

The planted run inverted the LUT4 in front of the flop of link A's first serializer bit
(INIT 3f30 to c0cf). Link A then sent no frame that the monitor could find, check.py
reported 13 failures, and `run.sh plant` reported the failure as required.

| Run | Commit | Result |
|---|---|---|
| RTL | 9fd5798 | 20 failures, LSB differences from the first basis on |
| Netlist, by hand | 9fd5798 | the same 20 failures, output files identical to the RTL run |
| Netlist | 93db63a | pass, output files identical to the RTL run |
| Netlist | 4af001d | pass |
| RTL | 4af001d | pass, output files identical to the netlist run |
| Netlist with a planted LUT | 4af001d | 13 failures, as required |

Problems on the way
-------------------

- Yosys has no behavioural DP16KD or MULT18X18D, and ecp5/cells_sim.v declares DP16KD as an
  empty black box. We wrote models for the modes in the netlist (tb/netlist) and read
  common_sim.vh and ccu2c_sim.vh from the yosys share folder instead of cells_sim.v.
- check.py fails a run without FIFO marks, and synthesis removes the rd_level outputs that
  nothing reads (they are declared but undriven in the netlist). The probes now rebuild
  both levels from the pointer flops and check that every net they read has a driver.
- With Verilator's default -Os, one combined source file was still compiling after 36
  minutes, and we stopped the build. Splitting functions at 1,000 statements and compiling
  with -O1 brought the build to about 6 minutes.
- The first netlist run, by hand at 9fd5798, failed 20 checks. The RTL run at that commit
  fails the same checks with the same words, because the model already ran the second
  Gram-Schmidt pass that the update engine received only in a later commit. It was not a
  netlist fault.
- Later commits keep some instances in hierarchy, and the probe script stopped on the first
  instance of proj_lane. It now traces nets in the top module alone and takes the output
  ports of the kept modules from their declarations.

Routed netlist
--------------

We looked at whether the smoke case could also run on the netlist after place and route,
and it cannot yet. Nothing was added to the flow. We used the routed JSON that
syn/flow.sh writes with nextpnr's --write, from seed 3 of run 11 (commit 51848f9, TONES
768), with Yosys 0.69+post, nextpnr 0.11.1 and Verilator 5.046.

Yosys reads it. `read_json` of the 172 MB file took 24 s and 1.5 GB, and
`write_verilog -noattr` gave a 43 MB flat netlist (one module, top) of 77,321 cells in
nextpnr's packed cell types:

| Cell | Count | Simulation model |
|---|---|---|
| TRELLIS_COMB | 47,477 | yosys ecp5/common_sim.vh, except MODE RAMW_BLOCK (2,142 cells), which its model rejects with `$error("unsupported COMB mode")` |
| TRELLIS_FF | 28,453 | yosys, without the SD parameter that every one of them carries |
| TRELLIS_RAMW | 1,071 | none |
| DP16KD, MULT18X18D | 154, 78 | tb/prims, without the pin mux parameters |
| TRELLIS_IO | 37 | yosys, without the IOLDO pin and the DATAMUX_ODDR and DATAMUX_MDDR parameters |
| IOLOGIC | 18 | none (8 IDDRXN with the delay, 10 ODDRXN) |
| SIOLOGIC | 11 | none (IDDRX1_ODDRX1 of the RGMII pins) |
| TRELLIS_ECLKBUF | 4 | none |
| DCCA, EHXPLLL, ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 9, 2, 3, 3, 1 | tb/prims |

SD, WCKMUX (on the 4,284 DPRAM cells) and the DATAMUX parameters are unknown to the yosys
models, so we removed them with `setparam -unset` before writing the netlist. Verilator
(`--lint-only` with the yosys cell files and tb/prims) then stops with 5,485 errors
(15 min 41 s, 2.5 GB). The commands were:

    yosys -p "read_json routed.json; setparam -unset SD t:TRELLIS_FF;
              setparam -unset WCKMUX t:TRELLIS_COMB;
              setparam -unset DATAMUX_ODDR -unset DATAMUX_MDDR t:TRELLIS_IO;
              write_verilog -noattr full_net.v"
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --timing -I$(yosys-config --datdir)/ecp5 --top-module top full_net.v \
        $(yosys-config --datdir)/ecp5/common_sim.vh $(yosys-config --datdir)/ecp5/ccu2c_sim.vh \
        tb/prims/*.v

and the errors end with:

    %Error-PINNOTFOUND: full_net.v:134624:6: Parameter not found: 'ADA4MUX'
    %Error-PINNOTFOUND: ...: Pin not found: 'IOLDO'
    %Error: Exiting due to 5485 error(s)

Of these, 4,065 are the block RAM's pin muxes (ADA*MUX, ADB*MUX, CEAMUX, CS*MUX, OCE*MUX,
RST*MUX, WE*MUX), 1,404 the multiplier's C*MUX and 16 the IOLDO pin. The muxes cannot
simply be dropped, because nextpnr folds constant and inverted control pins into them.
Every chip-select and reset mux of both ports reads "INV" (462 and 154 per port), and
290 address muxes of port A and 709 of port B read "0". Verilator reports missing modules
only after these errors, so the cells without a model in the table above come from the
cell types and the model files.

A routed netlist run would therefore need, before it could start:

- models of TRELLIS_RAMW, TRELLIS_COMB in RAMW_BLOCK mode, IOLOGIC in IDDRXN and ODDRXN
  with the merged delay (DEL_VALUE 21, LOADN, MOVE, DIRECTION), SIOLOGIC in IDDRX1_ODDRX1
  and TRELLIS_ECLKBUF, with the port meanings of nextpnr's packer,
- the pin mux parameters (constant, signal or INV) in the DP16KD and MULT18X18D models,
  the SD select in TRELLIS_FF and the IOLDO path in TRELLIS_IO, whose model also drives its
  pad, which is an input port of the netlist on the input pins,
- a routed design with TONES 64 and MIN_SPACING 15,990 for the smoke case, because the
  routed release design is built with TONES 768 and the netlist has no parameters left, or
  a 768-tone case short enough for a netlist run,
- FIFO probes and the two nets that tb_top reads (domain_in_reset and rst_eth) on the flat
  netlist. Both nets keep their names, but the FIFO hierarchy is gone.

The run would still be zero-delay. nextpnr routed with LUT input permutation on
(`arch.disable_router_lutperm` 0 in the JSON settings), and whether the LUT masks in the
JSON match the permuted pins would have to be shown first.

Not checked
-----------

- This is a zero-delay functional run of the post-synthesis netlist. No timing, no SDF and
  no placed or routed netlist were simulated (see Routed netlist above).
- Verilator is two-state, so unknown values are not propagated, and the four-state check
  was not run on the netlist. Flops start at their REGSET value.
- Only the smoke case was run. The faults, resets, lock, clock-loss, power and full-size
  cases were not run on the netlist, and neither reset-release probes nor line coverage
  were collected.
- The DP16KD and MULT18X18D models were checked only through this run and a by-hand
  elaboration that stops on an unsupported mode. They were not compared with any vendor
  model. Output registers, initial RAM contents, chip-select decode, asynchronous read
  reset and registered multipliers are not modelled.
- The PLL, clock and DDR I/O cells use the same tb/prims models as the RTL runs, so this run
  says nothing new about them.
