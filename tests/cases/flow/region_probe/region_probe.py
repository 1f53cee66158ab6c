# ============================================================================
# region_probe.py
# Region for the probe's bank RAMs
# ============================================================================
ctx.createRectangularRegion("middle", 26, 2, 100, 93)
count = 0
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("bank["):
        ctx.constrainCellToRegion(name, "middle")
        count += 1
print(f"probe: {count} DP16KD constrained")
