# Every fabric cell into one region of X100-X110, Y60-Y70, which holds no DSP site.
ctx.createRectangularRegion("test", 100, 60, 110, 70)
count = 0
for name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        ctx.constrainCellToRegion(name, "test")
        count += 1
print(f"region: {count} cells constrained")
