# Block RAM and multiplier sites, applied by nextpnr --pre-place. The static
# placer ignores region constraints in nextpnr 0.11.1, so each unit is held
# in place by cells with a fixed site.

RAM_SITES = {
    # link A transmit, pins on the left side at Y14 to Y38
    "link_a_tx.samples.storage.0.0": "X4/Y22/EBR0",
    "link_a_tx.samples.storage.0.1": "X6/Y22/EBR1",
    "link_a_tx.bases.storage.0.0": "X8/Y22/EBR2",

    # link B transmit, pins on the left side at Y53 to Y92
    "link_b_tx.samples.storage.0.0": "X4/Y70/EBR0",
    "link_b_tx.samples.storage.0.1": "X6/Y70/EBR1",
    "link_b_tx.bases.storage.0.0": "X8/Y70/EBR2",

    # Ethernet, pins on the top side at X71 to X107
    "eth.rx_fifo.storage.0.0": "X96/Y22/EBR0",
    "eth.rx_fifo.storage.0.1": "X98/Y22/EBR1",
    "eth.host.request_words.0.0": "X100/Y22/EBR2",
    "eth.host.response_words.0.0": "X102/Y22/EBR3",
}

# MULTIPLIER GROUPS
# A group is the four MULT18X18D sites of two neighbouring DSP slices, at
# columns X, X+1, X+4 and X+5 of a DSP row (Y10, Y34, Y58).
def group(column, row):
    return [f"X{column}/Y{row}/MULT18_0", f"X{column + 1}/Y{row}/MULT18_1",
            f"X{column + 4}/Y{row}/MULT18_4", f"X{column + 5}/Y{row}/MULT18_5"]

# Projection lanes 0 to 3 take DSP row Y34 and their basis RAMs row Y46,
# lanes 4 to 7 DSP row Y10 and RAM row Y22, all left of X37. Each lane keeps
# its four products in one group with its RAM beside them. The energy squares
# sit beside lane 3.
MULT_SITES = {}
PROJECTION_LANES = [(4, 34, "X6/Y46/EBR1"), (13, 34, "X15/Y46/EBR1"),
                    (22, 34, "X24/Y46/EBR1"), (31, 34, "X33/Y46/EBR1"),
                    (4, 10, "X10/Y22/EBR3"), (13, 10, "X15/Y22/EBR1"),
                    (22, 10, "X24/Y22/EBR1"), (31, 10, "X33/Y22/EBR1")]
for lane, (column, row, ram) in enumerate(PROJECTION_LANES):
    prefix = f"projection.gen_lane[{lane}].lane_unit"
    RAM_SITES[f"{prefix}.basis.0.0"] = ram
    for part, site in enumerate(group(column, row)):
        MULT_SITES[f"{prefix}.complex_product.mult_{part}.block_registers.block"] = site
for name, site in zip(["square_mult_re", "square_mult_im", "square_mult_c"], group(40, 34)):
    MULT_SITES[f"projection.{name}.block_registers.block"] = site

# The update engine lanes keep their multiplier registers in fabric, so the
# blocks take names from synthesis. The four of each lane go to one group on
# row Y58, below the projection and left of the covariance.
UPDATE_GROUPS = {lane: group(column, 58) for lane, column in enumerate([31, 40, 49, 58])}

found = set()
update_blocks = {lane: [] for lane in UPDATE_GROUPS}
for name, cell in ctx.cells:
    if name in RAM_SITES:
        if cell.type != "DP16KD":
            raise RuntimeError(f"floorplan: {name} is a {cell.type}, not a DP16KD")
        cell.setAttr("BEL", RAM_SITES[name])
        found.add(name)
    elif name in MULT_SITES:
        if cell.type != "MULT18X18D":
            raise RuntimeError(f"floorplan: {name} is a {cell.type}, not a MULT18X18D")
        cell.setAttr("BEL", MULT_SITES[name])
        found.add(name)
    elif cell.type == "MULT18X18D":
        for lane in UPDATE_GROUPS:
            if name.startswith(f"update_engine.engine.lane[{lane}].mac."):
                update_blocks[lane].append((name, cell))

missing = sorted((set(RAM_SITES) | set(MULT_SITES)) - found)
if missing:
    raise RuntimeError("floorplan: no cell " + ", ".join(missing))

for lane, blocks in update_blocks.items():
    if len(blocks) != 4:
        raise RuntimeError(f"floorplan: update lane {lane} has {len(blocks)} multipliers, not 4")
    for (name, cell), site in zip(sorted(blocks, key=lambda block: block[0]), UPDATE_GROUPS[lane]):
        cell.setAttr("BEL", site)

print(f"floorplan: {len(RAM_SITES)} block RAMs and "
      f"{len(MULT_SITES) + 4 * len(UPDATE_GROUPS)} multipliers placed on their sites")
