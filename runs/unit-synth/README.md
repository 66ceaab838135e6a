# Block RAMs and multipliers per unit

We synthesize each unit alone with `synth_ecp5 -nowidelut` and count its
DP16KD and MULT18X18D cells, for the resource table of doc/spec.rst. The
command was `runs/unit-synth/run.sh` at commit db21ab7 (about 35 s).

```
link_rx_fifo      2 EBR    0 MULT
seq_remove       24 EBR    8 MULT
merge             0 EBR    0 MULT
cov_top          84 EBR   18 MULT
upd_top           6 EBR   17 MULT
proj_top         24 EBR   32 MULT
link_tx_fifo      3 EBR    0 MULT
eth_port          4 EBR    0 MULT
sched             1 EBR    0 MULT
dp_regs           0 EBR    0 MULT
```

With two receive and two transmit links the units add up to 153 EBR and 75
multipliers, the same as the whole design in runs/pnr-full (run 3). LUT
counts are not compared here, because a unit alone keeps logic that the
whole design shares or removes.

## Projection growth from the residual energy

The residual-energy path must grow the projection by under a tenth in LUT4
equivalents (LUT4 + 2 x CCU2C), block RAMs and multipliers. We synthesized
proj_top alone with the command of `run.sh`,

```
yosys -p "read_verilog -Irtl rtl/*.v; hierarchy -top proj_top; synth_ecp5 -nowidelut -top proj_top; stat"
```

once on the tree of the release commit 67a32a4 (unpacked outside the
repository with `git archive 67a32a4 rtl`) and once at 73a7c73, which adds
the path.

| Cells | 67a32a4 | 73a7c73 | Growth |
|---|---|---|---|
| LUT4 | 5,950 | 6,345 | +395 |
| CCU2C | 1,034 | 1,147 | +113 |
| LUT4 equivalents | 8,018 | 8,639 | +621 (7.7%) |
| TRELLIS_DPR16X4 | 605 | 605 | 0 |
| TRELLIS_FF | 6,020 | 6,538 | +518 |
| DP16KD | 24 | 25 | +1 (4.2%) |
| MULT18X18D | 32 | 35 | +3 (9.4%) |

The new block RAM is the 512 x 32 FIFO of antenna b, and the three
multipliers are the squarers of h (two) and of the coefficients (one).
