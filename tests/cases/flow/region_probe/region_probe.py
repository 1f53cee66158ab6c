# ============================================================================
# region_probe.py
# Region for the probe's block RAMs
# ============================================================================
# REGION_PROBE_ALL=1 puts the free RAMs in the region as well.
import os

every_ram = os.environ.get("REGION_PROBE_ALL") == "1"
ctx.createRectangularRegion("middle", 26, 2, 100, 93)
count = 0
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and (every_ram or name.startswith("bank[")):
        ctx.constrainCellToRegion(name, "middle")
        count += 1
print(f"probe: {count} DP16KD constrained")
