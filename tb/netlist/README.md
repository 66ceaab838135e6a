Netlist testbench
=================

The smoke case of tb/top runs here on wrasse_top as synth_ecp5 leaves it, in place of the
RTL. The testbench, the vectors and the checker are those of tb/top, unchanged. Only the
DUT differs: wrasse_netlist.v instantiates the written netlist and passes the testbench
the two nets that tb_top reads by hierarchical reference (domain_in_reset and rst_eth).

Flow
----

run.sh does every step into $BUILD/netlist/ (build/netlist/ by default) and stops with a
non-zero exit at the first failure:

1. prepare.py writes the smoke case, which fixes TONES and MIN_SPACING.
   PHY_RESET_CYCLES is the default of tb_top, because tb/top/run.sh does not set it.
2. Yosys reads rtl/ of one commit (REV, HEAD if unset, or REV=worktree), sets the three
   parameters with chparam, runs `synth_ecp5 -nowidelut` and writes the netlist with
   `write_verilog -noattr`. The netlist is kept while the sources and parameters stay the
   same.
3. fifo_probes.py writes the FIFO high-water include for the netlist.
4. Verilator builds tb_top around the netlist and runs the case with the plusargs that
   prepare.py wrote.
5. tb/top/check.py checks the run.

The netlist has no parameters left, so wrasse_netlist.v stops the run when the
testbench's TONES, MIN_SPACING or PHY_RESET_CYCLES differ from the synthesized ones.

Cell models
-----------

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, PFUMX, L6MUX21 | yosys share folder, ecp5/common_sim.vh and ecp5/ccu2c_sim.vh |
| $_TBUF_ (mdio) | yosys share folder, simcells.v |
| DP16KD, MULT18X18D, EHXPLLL, DCCA, DELAYF, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | tb/prims, as in the RTL runs |

The yosys files are read at run time from `yosys-config --datdir` and are not copied into
the repository. We read the two files that ecp5/cells_sim.v includes rather than
cells_sim.v itself, because it declares DP16KD as an empty black box, which would clash
with the model in tb/prims. Yosys has no behavioural DP16KD or MULT18X18D at all.

The two block models cover only what the design uses:

- DP16KD as a true dual port of 9 or 18 bits with byte enables, or the 36-bit pseudo dual
  port (write on A, read on B). NORMAL, WRITETHROUGH and READBEFOREWRITE, synchronous
  read reset, REGMODE NOREG, and REGMODE OUTREG with its read reset tied low, as
  rtl/cov_lane.v instantiates the covariance store.
- MULT18X18D (tb/prims) without registers, as yosys maps a product, or with input,
  pipeline and output registers on CLK0, as rtl/mult18_reg.v instantiates it. Signed or
  unsigned per operand, synchronous reset.

Initial RAM contents, a read reset in front of an output register, chip-select decode, an
asserted asynchronous read reset, the multiplier's other clocks, asynchronous reset and cascade modes stop the run with $fatal instead of
simulating wrong.

FIFO probes
-----------

check.py fails a run that reports no FIFO high-water marks, so the netlist needs its own
probes. The FIFO list comes from tb/top/fifo_probes.py run on the RTL hierarchy, so both
runs watch the same FIFOs. Synthesis removes the wr_level and rd_level outputs that
nothing reads, so the levels are rebuilt from the pointer flops exactly as cdc_fifo forms
them (wr_binary - rd_binary_at_wr, and wr_binary_at_rd - rd_binary + head_valid). Every
net the include reads must trace back through the netlist's assigns to a cell output,
otherwise the script fails. A change to the level arithmetic of cdc_fifo must be followed
here.

Running
-------

```
tb/netlist/run.sh          # smoke case on the netlist
tb/netlist/run.sh plant    # the same with one transmit LUT inverted, must fail
```

The plant mode copies the netlist, inverts the truth table of the LUT4 that feeds the flop
of link A's first serializer bit, and passes only if the smoke case then fails.

The Verilator build is split into functions of at most 1,000 statements and compiled with
-O1. With Verilator's default -Os, one of the combined source files was still compiling
after more than 30 minutes.
