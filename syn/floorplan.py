# Block RAM sites of the transmit FIFOs and the Ethernet buffers, applied by
# nextpnr --pre-place. The static placer ignores region constraints in
# nextpnr 0.11.1, so each unit is held near its pins by its block RAMs.

SITES = {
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

found = set()
for name, cell in ctx.cells:
    if name in SITES:
        if cell.type != "DP16KD":
            raise RuntimeError(f"floorplan: {name} is a {cell.type}, not a DP16KD")
        cell.setAttr("BEL", SITES[name])
        found.add(name)

missing = sorted(set(SITES) - found)
if missing:
    raise RuntimeError("floorplan: no cell " + ", ".join(missing))
print(f"floorplan: {len(found)} block RAMs placed on their sites")
